// Lowest score

module tarpon_tile_best #(
  parameter int HYPOTHESES = 6,
  parameter int INDEX_WIDTH = 3
) (
  input  logic                   pair_clk,
  input  logic                   final_clk,
  input  logic                   rst_n,
  input  logic [HYPOTHESES-1:0][15:0] score,
  output logic [15:0]            score_q,
  output logic [INDEX_WIDTH-1:0] index_q
);

  localparam int PAIRS = (HYPOTHESES + 1) / 2;

  logic [15:0]            pair_score_q [PAIRS];
  logic [INDEX_WIDTH-1:0] pair_index [PAIRS];
  logic [15:0]            best_score;
  logic [INDEX_WIDTH-1:0] best_index;

  // Pick the lower of each pair, the lower index on a tie
  // Only the choice within the pair is registered, because the rest of the index is fixed by the pair.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    if (2 * p + 1 < HYPOTHESES) begin : g_compare
      logic upper_q;
      logic upper;

      assign upper = score[2*p+1] < score[2*p];

      always_ff @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n) begin
          pair_score_q[p] <= '0;
          upper_q <= 1'b0;
        end else begin
          pair_score_q[p] <= upper ? score[2*p+1] : score[2*p];
          upper_q <= upper;
        end
      end

      assign pair_index[p] = {(INDEX_WIDTH-1)'(p), upper_q};
    end else begin : g_single
      always_ff @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n) begin
          pair_score_q[p] <= '0;
        end else begin
          pair_score_q[p] <= score[2*p];
        end
      end

      assign pair_index[p] = INDEX_WIDTH'(2 * p);
    end
  end

  // Compare every two pairs at once, then take the pair that beats all others
  // A pair wins when it is lower than every pair before it and no pair after it is lower, which keeps ties on
  // the lower index with a single comparator delay.
  logic [PAIRS-1:0] wins;

  for (genvar a = 0; a < PAIRS; a++) begin : g_row
    logic [PAIRS-1:0] beaten;

    for (genvar b = 0; b < PAIRS; b++) begin : g_column
      if (b < a) begin : g_before
        assign beaten[b] = !(pair_score_q[a] < pair_score_q[b]);
      end else if (b > a) begin : g_after
        assign beaten[b] = pair_score_q[b] < pair_score_q[a];
      end else begin : g_self
        assign beaten[b] = 1'b0;
      end
    end

    assign wins[a] = ~|beaten;
  end

  always_comb begin
    best_score = '0;
    best_index = '0;
    for (int p = 0; p < PAIRS; p++) begin
      best_score = best_score | ({16{wins[p]}} & pair_score_q[p]);
      best_index = best_index | ({INDEX_WIDTH{wins[p]}} & pair_index[p]);
    end
  end

  // Register the winner
  always_ff @(posedge final_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_q <= '0;
      index_q <= '0;
    end else begin
      score_q <= best_score;
      index_q <= best_index;
    end
  end

endmodule
