// Lane histogram

module tarpon_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  hist_bin,
  input  logic        hist_valid,
  input  logic        cmd_valid,
  input  logic        cmd_clear,
  input  logic [7:0]  cmd_bin,
  output logic        rsp_valid,
  output logic [31:0] rsp_data
);

  // Update at the lookup stage
  logic       in_valid_q;
  logic [7:0] in_bin_q;

  // Commands
  logic       clear_q;
  logic       read_wait_q;
  logic [7:0] read_bin_q;
  logic       read_clk;

  // Bin flags
  logic [255:0] bin_valid;
  logic [255:0] bin_pending;

  // Update at the memory stage
  logic       mem_valid_q;
  logic       mem_displaced_q;
  logic [7:0] mem_bin_q;
  logic       mem_take_last_q;
  logic       mem_take_earlier_q;
  logic       mem_take_zero_q;
  logic       mem_pending_q;

  // Update at the add stage
  logic       add_valid_q;
  logic       add_displaced_q;
  logic [7:0] add_bin_q;
  logic       add_take_last_q;
  logic       add_take_earlier_q;
  logic       add_take_zero_q;
  logic       add_pending_q;

  // Read at the memory and add stages
  logic       read_mem_valid_q;
  logic       read_mem_take_last_q;
  logic       read_mem_take_earlier_q;
  logic       read_mem_take_zero_q;
  logic       read_mem_pending_q;
  logic       read_add_valid_q;
  logic       read_add_take_last_q;
  logic       read_add_take_earlier_q;
  logic       read_add_take_zero_q;
  logic       read_add_pending_q;

  // Counts
  logic [31:0] sram_data;
  logic [31:0] sram_data_q;
  logic [31:0] last_write_q;
  logic [31:0] earlier_write_q;
  logic [31:0] update_base;
  logic [1:0]  update_amount;
  logic [31:0] update_count;
  logic [31:0] read_base;
  logic [1:0]  read_amount;
  logic [31:0] read_count;
  logic        rsp_valid_q;
  logic [31:0] rsp_data_q;
  logic        response_clk;

  // Lookup results and arbitration
  logic update_needs_sram;
  logic update_take_last;
  logic update_take_earlier;
  logic update_take_zero;
  logic update_pending;
  logic update_pending_set;
  logic read_needs_sram;
  logic read_take_last;
  logic read_take_earlier;
  logic read_take_zero;
  logic read_pending;
  logic unused_read_pending_set;
  logic update_reads_sram;
  logic share;
  logic contest;
  logic displace;
  logic read_issue;
  logic read_uses_port;
  logic sram_rd_en;
  logic [7:0] sram_rd_addr;
  logic sram_wr_en;

  // Look up the incoming update and the waiting read
  tarpon_hist_lookup u_update_lookup (
    .bin                (in_bin_q),
    .bin_valid          (bin_valid),
    .bin_pending        (bin_pending),
    .mem_valid          (mem_valid_q),
    .mem_displaced      (mem_displaced_q),
    .mem_bin            (mem_bin_q),
    .add_valid          (add_valid_q),
    .add_displaced      (add_displaced_q),
    .add_bin            (add_bin_q),
    .needs_sram         (update_needs_sram),
    .take_last_write    (update_take_last),
    .take_earlier_write (update_take_earlier),
    .take_zero          (update_take_zero),
    .pending            (update_pending),
    .pending_set        (update_pending_set)
  );

  tarpon_hist_lookup u_read_lookup (
    .bin                (read_bin_q),
    .bin_valid          (bin_valid),
    .bin_pending        (bin_pending),
    .mem_valid          (mem_valid_q),
    .mem_displaced      (mem_displaced_q),
    .mem_bin            (mem_bin_q),
    .add_valid          (add_valid_q),
    .add_displaced      (add_displaced_q),
    .add_bin            (add_bin_q),
    .needs_sram         (read_needs_sram),
    .take_last_write    (read_take_last),
    .take_earlier_write (read_take_earlier),
    .take_zero          (read_take_zero),
    .pending            (read_pending),
    .pending_set        (unused_read_pending_set)
  );

  // Share, take a free slot, displace or wait
  // The read waits only behind an update whose bin already has a pending
  // count. That update clears the flag and no flag is set while the read
  // waits, so the wait ends within 257 cycles.
  assign update_reads_sram = in_valid_q & update_needs_sram;
  assign share = update_reads_sram & (in_bin_q == read_bin_q);
  assign contest = read_wait_q & read_needs_sram & update_reads_sram & ~share;
  assign displace = contest & ~update_pending_set;
  assign read_issue = read_wait_q & ~(contest & update_pending_set);
  assign read_uses_port = read_issue & read_needs_sram;

  // Drive the read port
  assign sram_rd_en = read_uses_port | (update_reads_sram & ~displace);
  assign sram_rd_addr = read_uses_port ? read_bin_q : in_bin_q;

  // Drive the write port from the add stage
  assign sram_wr_en = add_valid_q & ~add_displaced_q & ~clear_q;

  tarpon_sram_256x32 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (sram_wr_en),
    .wr_addr (add_bin_q),
    .wr_data (update_count),
    .rd_en   (sram_rd_en),
    .rd_addr (sram_rd_addr),
    .rd_data (sram_data)
  );

  // Register inputs, commands and the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_bin_q <= 8'd0;
      clear_q <= 1'b0;
      read_wait_q <= 1'b0;
      mem_valid_q <= 1'b0;
      mem_displaced_q <= 1'b0;
      mem_bin_q <= 8'd0;
      mem_take_last_q <= 1'b0;
      mem_take_earlier_q <= 1'b0;
      mem_take_zero_q <= 1'b0;
      mem_pending_q <= 1'b0;
      add_valid_q <= 1'b0;
      add_displaced_q <= 1'b0;
      add_bin_q <= 8'd0;
      add_take_last_q <= 1'b0;
      add_take_earlier_q <= 1'b0;
      add_take_zero_q <= 1'b0;
      add_pending_q <= 1'b0;
      read_mem_valid_q <= 1'b0;
      read_mem_take_last_q <= 1'b0;
      read_mem_take_earlier_q <= 1'b0;
      read_mem_take_zero_q <= 1'b0;
      read_mem_pending_q <= 1'b0;
      read_add_valid_q <= 1'b0;
      read_add_take_last_q <= 1'b0;
      read_add_take_earlier_q <= 1'b0;
      read_add_take_zero_q <= 1'b0;
      read_add_pending_q <= 1'b0;
      sram_data_q <= 32'd0;
      last_write_q <= 32'd0;
      earlier_write_q <= 32'd0;
      rsp_valid_q <= 1'b0;
    end else begin
      in_valid_q <= hist_valid;
      in_bin_q <= hist_bin;

      // Accept a command
      clear_q <= cmd_valid & cmd_clear;
      if (cmd_valid && !cmd_clear) begin
        read_wait_q <= 1'b1;
      end else if (read_issue) begin
        read_wait_q <= 1'b0;
      end

      // Advance updates, and drop those in flight at a clear
      // A displaced update goes on without reading or writing, and sets the
      // pending flag of its bin at the add stage, where the flags are written.
      mem_valid_q <= in_valid_q & ~clear_q;
      mem_displaced_q <= displace;
      mem_bin_q <= in_bin_q;
      mem_take_last_q <= update_take_last;
      mem_take_earlier_q <= update_take_earlier;
      mem_take_zero_q <= update_take_zero;
      mem_pending_q <= update_pending;
      add_valid_q <= mem_valid_q & ~clear_q;
      add_displaced_q <= mem_displaced_q;
      add_bin_q <= mem_bin_q;
      add_take_last_q <= mem_take_last_q;
      add_take_earlier_q <= mem_take_earlier_q;
      add_take_zero_q <= mem_take_zero_q;
      add_pending_q <= mem_pending_q;

      // Advance the read
      read_mem_valid_q <= read_issue;
      read_mem_take_last_q <= read_take_last;
      read_mem_take_earlier_q <= read_take_earlier;
      read_mem_take_zero_q <= read_take_zero;
      read_mem_pending_q <= read_pending;
      read_add_valid_q <= read_mem_valid_q;
      read_add_take_last_q <= read_mem_take_last_q;
      read_add_take_earlier_q <= read_mem_take_earlier_q;
      read_add_take_zero_q <= read_mem_take_zero_q;
      read_add_pending_q <= read_mem_pending_q;

      // Capture read data at the macro pins and keep the last two writes
      sram_data_q <= sram_data;
      last_write_q <= update_count;
      earlier_write_q <= last_write_q;

      // Answer a read, or a clear once it has taken effect
      rsp_valid_q <= read_add_valid_q | clear_q;
    end
  end

  // Update the bin flags, sixteen bins to a gated clock
  for (genvar group = 0; group < 16; group++) begin : g_flag_group
    logic        enable;
    logic        group_clk;
    logic [15:0] valid_q;
    logic [15:0] pending_q;

    assign enable = clear_q | (add_valid_q & (add_bin_q[7:4] == group));

    tarpon_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 16'd0;
        pending_q <= 16'd0;
      end else if (clear_q) begin
        valid_q <= 16'd0;
        pending_q <= 16'd0;
      end else begin
        valid_q[add_bin_q[3:0]] <= 1'b1;
        pending_q[add_bin_q[3:0]] <= add_displaced_q;
      end
    end

    assign bin_valid[16 * group +: 16] = valid_q;
    assign bin_pending[16 * group +: 16] = pending_q;
  end

  // Select the old count of the update
  always_comb begin
    if (add_take_last_q) begin
      update_base = last_write_q;
    end else if (add_take_earlier_q) begin
      update_base = earlier_write_q;
    end else if (add_take_zero_q) begin
      update_base = 32'd0;
    end else begin
      update_base = sram_data_q;
    end
  end

  assign update_amount = add_pending_q ? 2'd2 : 2'd1;

  tarpon_hist_increment u_update_increment (
    .count  (update_base),
    .amount (update_amount),
    .result (update_count)
  );

  // Select the count of the read
  always_comb begin
    if (read_add_take_last_q) begin
      read_base = last_write_q;
    end else if (read_add_take_earlier_q) begin
      read_base = earlier_write_q;
    end else if (read_add_take_zero_q) begin
      read_base = 32'd0;
    end else begin
      read_base = sram_data_q;
    end
  end

  assign read_amount = {1'b0, read_add_pending_q};

  tarpon_hist_increment u_read_increment (
    .count  (read_base),
    .amount (read_amount),
    .result (read_count)
  );

  // Take the bin of a read command
  tarpon_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (cmd_valid & ~cmd_clear),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin_q <= 8'd0;
    end else begin
      read_bin_q <= cmd_bin;
    end
  end

  // Hold the answer for the control's hclk side
  // No reset: hclk may be sampling it when a compute reset arrives. It
  // changes only at the answer to the next command.
  tarpon_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (read_add_valid_q),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data_q <= read_count;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_data = rsp_data_q;

  // One command at a time
  always_ff @(posedge clk) begin
    if (rst_n && cmd_valid) begin
      assert (!(clear_q || read_wait_q || read_mem_valid_q || read_add_valid_q));
    end
  end

endmodule
