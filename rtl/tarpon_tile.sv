// Tarpon-SF tile

module tarpon_tile #(
  parameter int HYPOTHESES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [63:0] cand_data,
  input  logic        cand_valid,
  output logic        cand_ready,

  input  logic        cfg_valid,
  input  logic        cfg_load_t,
  input  logic [9:0]  cfg_window,
  input  logic [15:0] cfg_score_limit,
  input  logic [7:0]  cfg_step,
  input  logic [2:0]  cfg_shift,
  input  logic [15:0] cfg_t_init,
  input  logic [3:0]  cfg_hist_shift,

  output logic [55:0] seg_data,
  output logic        seg_valid,
  output logic [7:0]  hist_bin,
  output logic        hist_valid
);

  localparam int INDEX_WIDTH = $clog2(HYPOTHESES);

  logic        take;
  logic [9:0]  valid_q;
  logic [10:0] stage_clk;

  logic [9:0]  window_q;
  logic [15:0] score_limit_q;
  logic [7:0]  step_q;
  logic [2:0]  scale_shift_q;
  logic [2:0]  average_shift_q;
  logic [3:0]  hist_shift_q;

  logic [63:0] candidate_q;
  logic [11:0] head;
  logic [7:0][11:0] head_q;
  logic [8:0][15:0] side_q;

  logic [3:0][16:0]            shared;
  logic [3:0][11:0]            slope;
  logic [3:0]                  parity;
  logic [HYPOTHESES-1:0][15:0] score;

  logic [15:0]            best_score;
  logic [INDEX_WIDTH-1:0] best_index;

  logic [15:0]            timing;
  logic [15:0]            newest;
  logic signed [13:0]     time_zero;
  logic [15:0]            winner_score;
  logic [INDEX_WIDTH-1:0] winner_index;
  logic                   scored;
  logic                   accept;

  // Hold the scan outputs low
  // Scan is stitched in layout, which also takes scan_in.
  logic unused_scan_in;

  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  // Copy the configuration levels
  // Every level but t_init is first used at least one stage after entry, so a registered copy takes the
  // port delay off the pipeline. The shift is held twice to split the select load of the loop's two shifters.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= '0;
      score_limit_q <= '0;
      step_q <= '0;
      scale_shift_q <= '0;
      average_shift_q <= '0;
      hist_shift_q <= '0;
    end else begin
      window_q <= cfg_window;
      score_limit_q <= cfg_score_limit;
      step_q <= cfg_step;
      scale_shift_q <= cfg_shift;
      average_shift_q <= cfg_shift;
      hist_shift_q <= cfg_hist_shift;
    end
  end

  // Raise cand_ready a cycle after the configuration arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_ready <= 1'b0;
    end else begin
      cand_ready <= cfg_valid;
    end
  end

  assign take = cand_valid & cand_ready;

  // Track the stage valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[8:0], take};
    end
  end

  // Gate each stage's data registers with the valid of the stage before
  tarpon_clock_gate u_gate_take (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[0])
  );

  for (genvar s = 1; s <= 10; s++) begin : g_stage
    tarpon_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid_q[s-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // Take the candidate and its head time
  tarpon_tile_history u_history (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .take       (take),
    .push       (valid_q[9]),
    .load       (cfg_load_t),
    .load_value (cfg_t_init),
    .timing     (timing),
    .head       (head),
    .newest_q   (newest)
  );

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      candidate_q <= '0;
    end else begin
      candidate_q <= cand_data;
    end
  end

  tarpon_tile_register #(
    .WIDTH (12)
  ) u_head_take (
    .clk   (stage_clk[0]),
    .rst_n (rst_n),
    .d     (head),
    .q     (head_q[0])
  );

  // Carry the head time, the laterality and the cell along the pipeline
  assign side_q[0] = candidate_q[63:48];

  for (genvar s = 1; s <= 8; s++) begin : g_side
    tarpon_tile_register #(
      .WIDTH (16)
    ) u_side (
      .clk   (stage_clk[s]),
      .rst_n (rst_n),
      .d     (side_q[s-1]),
      .q     (side_q[s])
    );
  end

  for (genvar s = 1; s <= 7; s++) begin : g_head
    tarpon_tile_register #(
      .WIDTH (12)
    ) u_head (
      .clk   (stage_clk[s]),
      .rst_n (rst_n),
      .d     (head_q[s-1]),
      .q     (head_q[s])
    );
  end

  // Form the shared residual terms
  tarpon_tile_fit u_fit (
    .position_clk (stage_clk[1]),
    .shared_clk   (stage_clk[2]),
    .rst_n        (rst_n),
    .times        (candidate_q[47:0]),
    .lat          (candidate_q[51:48]),
    .head         (head_q[0]),
    .step         (step_q),
    .shared_q     (shared),
    .slope_q      (slope)
  );

  // Share the lowest residual bit between the lanes
  tarpon_tile_register #(
    .WIDTH (4)
  ) u_parity (
    .clk   (stage_clk[3]),
    .rst_n (rst_n),
    .d     ({shared[3][0], shared[2][0], shared[1][0], shared[0][0]}),
    .q     (parity)
  );

  // Score every hypothesis
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_lane
    tarpon_tile_lane #(
      .OFFSET (h - HYPOTHESES / 2)
    ) u_lane (
      .magnitude_clk (stage_clk[3]),
      .square_clk    (stage_clk[4]),
      .score_clk     (stage_clk[5]),
      .rst_n         (rst_n),
      .shared_term   (shared),
      .slope_term    (slope),
      .parity        (parity),
      .score_q       (score[h])
    );
  end

  // Find the winner
  tarpon_tile_best #(
    .HYPOTHESES  (HYPOTHESES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_best (
    .pair_clk  (stage_clk[6]),
    .final_clk (stage_clk[7]),
    .rst_n     (rst_n),
    .score     (score),
    .score_q   (best_score),
    .index_q   (best_index)
  );

  // Decide and track
  tarpon_tile_tracker #(
    .HYPOTHESES  (HYPOTHESES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_tracker (
    .clk           (clk),
    .check_clk     (stage_clk[8]),
    .rst_n         (rst_n),
    .valid         (valid_q[7]),
    .score         (best_score),
    .index         (best_index),
    .head          (head_q[7]),
    .lat           (side_q[7][3:0]),
    .step          (step_q),
    .window        (window_q),
    .score_limit   (score_limit_q),
    .scale_shift   (scale_shift_q),
    .average_shift (average_shift_q),
    .load          (cfg_load_t),
    .load_value    (cfg_t_init),
    .timing_q      (timing),
    .time_zero_q   (time_zero),
    .score_q       (winner_score),
    .index_q       (winner_index),
    .scored_q      (scored),
    .accept_q      (accept)
  );

  // Send the segment and the histogram bin
  tarpon_tile_output #(
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .decision_clk (stage_clk[9]),
    .bin_clk      (stage_clk[10]),
    .time_zero    (time_zero),
    .score        (winner_score),
    .index        (winner_index),
    .base_cell    (side_q[8][15:4]),
    .lat          (side_q[8][3:0]),
    .scored       (scored),
    .accept       (accept),
    .newest       (newest),
    .hist_shift   (hist_shift_q),
    .load         (cfg_load_t),
    .seg_data     (seg_data),
    .seg_valid    (seg_valid),
    .hist_bin     (hist_bin),
    .hist_valid   (hist_valid)
  );

endmodule
