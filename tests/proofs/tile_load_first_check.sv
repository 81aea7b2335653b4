// Tile load-first check

module tile_load_first_check (
  input logic        clk,
  input logic        rst_n,
  input logic [63:0] cand_data,
  input logic        cand_valid,
  input logic        cfg_valid,
  input logic        cfg_load_t,
  input logic [9:0]  cfg_window,
  input logic [15:0] cfg_score_limit,
  input logic [7:0]  cfg_step,
  input logic [2:0]  cfg_shift,
  input logic [15:0] cfg_t_init,
  input logic [3:0]  cfg_hist_shift
);

  logic        cand_ready;
  logic [3:0]  scan_out;
  logic [55:0] seg_data;
  logic        seg_valid;
  logic [7:0]  hist_bin;
  logic        hist_valid;
  logic        valid_seen_q;
  logic        loaded_q;
  logic        started_q = 1'b0;

  tarpon_tile u_tile (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .cand_data       (cand_data),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cfg_valid       (cfg_valid),
    .cfg_load_t      (cfg_load_t),
    .cfg_window      (cfg_window),
    .cfg_score_limit (cfg_score_limit),
    .cfg_step        (cfg_step),
    .cfg_shift       (cfg_shift),
    .cfg_t_init      (cfg_t_init),
    .cfg_hist_shift  (cfg_hist_shift),
    .seg_data        (seg_data),
    .seg_valid       (seg_valid),
    .hist_bin        (hist_bin),
    .hist_valid      (hist_valid)
  );

  // Follow cfg_valid and note a load since the last reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_seen_q <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      valid_seen_q <= cfg_valid;
      if (cfg_load_t) begin
        loaded_q <= 1'b1;
      end
    end
  end

  // Start in reset, and hold it to the first clock edge
  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end

    // The configuration transfer clears cfg_valid with the same reset, and raises it with the load pulse
    if (!rst_n || (cfg_valid && !valid_seen_q)) begin
      assume (!cfg_valid || cfg_load_t);
    end
    if (!rst_n) begin
      assume (!cfg_valid);
    end

    // Take a candidate only after T and the history were loaded
    if (cand_valid && cand_ready) begin
      assert (loaded_q);
    end
  end

endmodule
