// Lane histogram command transfer

module tarpon_control_hist_link (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        start_clear,
  input  logic [7:0]  start_bin,
  input  logic        compute_in_reset,
  output logic        idle,
  output logic        done,

  output logic        cmd_valid,
  output logic        cmd_clear,
  output logic [7:0]  cmd_bin,
  input  logic        rsp_valid
);

  // Same quiet time as the configuration transfer
  localparam logic [2:0] QUIET_CYCLES = 3'd6;

  // hclk side
  logic        request_q;
  logic [2:0]  quiet_q;
  logic        command_clear_q;
  logic [7:0]  command_bin_q;
  logic        ack_sync;
  logic        finish;
  logic        command_clk;

  // clk side
  logic        request_sync;
  logic        armed_q;
  logic        waiting_q;
  logic        aborted_q;
  logic        ack_q;
  logic        cmd_valid_q;
  logic        cmd_clear_q;
  logic [7:0]  cmd_bin_q;
  logic        issue;
  logic        capture;
  logic        issue_clk;

  // Hold the command until the acknowledge or a compute reset
  assign idle = ~request_q & ~ack_sync & (quiet_q == 3'd0);
  assign done = request_q & ack_sync;
  assign finish = request_q & (ack_sync | compute_in_reset);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_q <= 1'b0;
      quiet_q <= QUIET_CYCLES;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end

      if (finish) begin
        quiet_q <= QUIET_CYCLES;
      end else if (!request_q && quiet_q != 3'd0) begin
        quiet_q <= quiet_q - 3'd1;
      end
    end
  end

  // Take the command on a start only
  tarpon_clock_gate u_command_gate (
    .clk       (hclk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge hresetn) begin
    if (!hresetn) begin
      command_clear_q <= 1'b0;
      command_bin_q <= 8'd0;
    end else begin
      command_clear_q <= start_clear;
      command_bin_q <= start_bin;
    end
  end

  tarpon_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // Bring the request into clk, ignoring one left over from before a reset
  tarpon_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  // Issue the command and wait for the histogram
  // A request that falls while its command is out is marked aborted, and its
  // answer is dropped without an acknowledge, because hclk has already moved on.
  // hclk takes the count straight from the histogram's answer register, which
  // holds until the next command.
  assign issue = armed_q & request_sync & ~waiting_q & ~ack_q;
  assign capture = waiting_q & rsp_valid & ~aborted_q & request_sync;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      armed_q <= 1'b0;
      waiting_q <= 1'b0;
      aborted_q <= 1'b0;
      ack_q <= 1'b0;
      cmd_valid_q <= 1'b0;
    end else begin
      armed_q <= armed_q | ~request_sync;
      cmd_valid_q <= issue;
      if (issue) begin
        waiting_q <= 1'b1;
        aborted_q <= 1'b0;
      end else if (waiting_q) begin
        if (!request_sync) begin
          aborted_q <= 1'b1;
        end
        if (rsp_valid) begin
          waiting_q <= 1'b0;
          ack_q <= capture;
        end
      end else if (!request_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Copy the command into clk on an issue only
  tarpon_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cmd_clear_q <= 1'b0;
      cmd_bin_q <= 8'd0;
    end else begin
      cmd_clear_q <= command_clear_q;
      cmd_bin_q <= command_bin_q;
    end
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_clear = cmd_clear_q;
  assign cmd_bin = cmd_bin_q;

endmodule
