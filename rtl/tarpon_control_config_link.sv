// Lane configuration transfer

module tarpon_control_config_link (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        scan_en,

  input  logic [56:0] staging_config,
  input  logic        apply_start,
  input  logic        apply_load_t,
  input  logic        compute_in_reset,
  output logic        idle,
  output logic        busy,
  output logic        pull,
  output logic        configured,
  output logic [56:0] active_config,

  output logic        cfg_valid,
  output logic        cfg_load_t,
  output logic [56:0] cfg_config
);

  // A dropped request stays low this many hclk cycles before the next one,
  // so the clk side sees it low and an acknowledge it raised from the tail
  // of the old request has come and gone.
  localparam logic [2:0] QUIET_CYCLES = 3'd6;

  // hclk side
  logic        request_q;
  logic [2:0]  quiet_q;
  logic        recover_q;
  logic        ack_sync;
  logic        pull_sync;
  logic        configured_sync;
  logic        tag_sync;
  logic        quiet;
  logic        ready;
  logic        pull_start;
  logic        resend;
  logic        load;
  logic        finish;
  logic        holding_clk;
  logic [56:0] holding_config_q;
  logic        holding_load_q;
  logic        holding_tag_q;

  // clk side
  logic        request_sync;
  logic        armed_q;
  logic        ack_q;
  logic        pull_q;
  logic        valid_q;
  logic        load_pulse_q;
  logic        land;
  logic        copy_clk;
  logic [56:0] config_q;
  logic        landed_tag_q;

  // Answer a pull first
  assign quiet = ~request_q & ~ack_sync & (quiet_q == 3'd0);
  assign ready = quiet & ~compute_in_reset;
  assign pull_start = ready & pull_sync;

  // Resend the holding register once after a fabric reset if it never landed
  // A fabric reset can cut a request before the clk side has seen it. The tag
  // of the holding register then differs from the tag that last landed.
  assign resend = ready & ~pull_sync & recover_q & (tag_sync != holding_tag_q);

  // Start, and end at the acknowledge or a compute reset
  assign idle = quiet & ~recover_q;
  assign load = apply_start | pull_start;
  assign finish = request_q & (ack_sync | compute_in_reset);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_q <= 1'b0;
      quiet_q <= QUIET_CYCLES;
      recover_q <= 1'b1;
    end else begin
      if (load || resend) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end

      if (ready) begin
        recover_q <= 1'b0;
      end

      if (finish) begin
        quiet_q <= QUIET_CYCLES;
      end else if (!request_q && quiet_q != 3'd0) begin
        quiet_q <= quiet_q - 3'd1;
      end
    end
  end

  // Load the holding register, which no reset clears
  // Its tag always differs from the tag that landed last.
  tarpon_clock_gate u_holding_gate (
    .clk       (hclk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_config_q <= staging_config;
    holding_load_q <= pull_start | apply_load_t;
    holding_tag_q <= ~tag_sync;
  end

  // Bring the clk side state into hclk
  tarpon_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack_q),
    .q     (ack_sync)
  );

  tarpon_sync u_pull_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (pull_q),
    .q     (pull_sync)
  );

  tarpon_sync u_configured_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (valid_q),
    .q     (configured_sync)
  );

  tarpon_sync u_tag_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (landed_tag_q),
    .q     (tag_sync)
  );

  assign busy = request_q;
  assign pull = pull_sync;
  assign configured = configured_sync;
  assign active_config = holding_config_q;

  // Bring the request into clk
  // The synchronizer resets to 1, so a low level is never a reset value. The
  // clk side arms on the first low level after its reset and so ignores a
  // request that was already up before the reset.
  tarpon_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  // Land the transfer, and pull after every compute reset
  assign land = armed_q & request_sync & ~ack_q;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      armed_q <= 1'b0;
      ack_q <= 1'b0;
      pull_q <= 1'b1;
      valid_q <= 1'b0;
      load_pulse_q <= 1'b0;
    end else begin
      armed_q <= armed_q | ~request_sync;
      ack_q <= land | (ack_q & request_sync);
      load_pulse_q <= land & holding_load_q;
      if (land && holding_load_q) begin
        valid_q <= 1'b1;
        pull_q <= 1'b0;
      end
    end
  end

  // Copy the holding register into the clk copy
  tarpon_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (land),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      config_q <= 57'd0;
      landed_tag_q <= 1'b0;
    end else begin
      config_q <= holding_config_q;
      landed_tag_q <= holding_tag_q;
    end
  end

  assign cfg_valid = valid_q;
  assign cfg_load_t = load_pulse_q;
  assign cfg_config = config_q;

  // The slave applies only on an idle transfer with no pull waiting
  always_ff @(posedge hclk) begin
    if (hresetn && apply_start) begin
      assert (idle && !pull_sync && !compute_in_reset);
    end
  end

endmodule
