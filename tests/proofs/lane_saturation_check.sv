// Lane saturation check

module lane_saturation_check (
  input logic               clk,
  input logic               rst_n,
  input logic signed [17:0] shared_x,
  input logic signed [17:0] shared_y,
  input logic signed [13:0] slope_x,
  input logic signed [13:0] slope_y
);

  logic [3:0][16:0] shared;
  logic [3:0][11:0] slope;
  logic             fits;
  logic [3:0]       parity;
  logic [15:0]      score;
  logic [15:0]      score_mutant;
  logic             started_q = 1'b0;

  lattice_terms u_terms (
    .shared_x (shared_x),
    .shared_y (shared_y),
    .slope_x  (slope_x),
    .slope_y  (slope_y),
    .shared   (shared),
    .slope    (slope),
    .fits     (fits)
  );

  // Register the lowest residual bits as the tile does
  tarpon_tile_register #(
    .WIDTH (4)
  ) u_parity (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({shared[3][0], shared[2][0], shared[1][0], shared[0][0]}),
    .q     (parity)
  );

  // Score hypothesis 2, then the mutant
  tarpon_tile_lane #(
    .OFFSET (-2)
  ) u_original (
    .magnitude_clk (clk),
    .square_clk    (clk),
    .score_clk     (clk),
    .rst_n         (rst_n),
    .shared_term   (shared),
    .slope_term    (slope),
    .parity        (parity),
    .score_q       (score)
  );

  tarpon_tile_lane_mutant #(
    .OFFSET (-2)
  ) u_mutant (
    .magnitude_clk (clk),
    .square_clk    (clk),
    .score_clk     (clk),
    .rst_n         (rst_n),
    .shared_term   (shared),
    .slope_term    (slope),
    .parity        (parity),
    .score_q       (score_mutant)
  );

  // Start in reset
  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end
    assume (fits);

    assert (score == score_mutant);
  end

endmodule
