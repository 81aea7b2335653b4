// Hypothesis lane

module tarpon_tile_lane #(
  parameter int OFFSET = 0
) (
  input  logic               magnitude_clk,
  input  logic               square_clk,
  input  logic               score_clk,
  input  logic               rst_n,
  input  logic [3:0][16:0] shared_term,
  input  logic [3:0][11:0] slope_term,
  input  logic [3:0]       parity,
  output logic [15:0]      score_q
);

  localparam int SIZE = (OFFSET < 0) ? -OFFSET : OFFSET;

  localparam logic [15:0] SATURATED_SQUARE = 16'd65025;

  logic        saturated_q [4];
  logic [6:1]  half_q [4];
  logic [13:0] term_q [4];
  logic [17:0] total;

  // Offset the shared term by this lane's multiple of the slope
  // The residuals are even, so the lane works on R/2 and squares a 7-bit half magnitude. A residual of 256 or
  // more saturates to 255, whose square is the constant 65025. The lowest bit of R/2 is that of C/2 in every
  // lane, so it arrives registered once as parity.
  for (genvar i = 0; i < 4; i++) begin : g_residual
    logic signed [17:0] shared_wide;
    logic signed [17:0] product;
    logic signed [17:0] residual;
    logic [10:0]        upper;
    logic               unsaturated;
    logic [6:1]         half;

    assign shared_wide = 18'($signed(shared_term[i]));

    case (SIZE)
      0: begin : g_none
        logic unused_slope;

        assign product = '0;
        assign unused_slope = ^slope_term[i];
      end
      1: begin : g_two
        assign product = 18'($signed(slope_term[i])) <<< 1;
      end
      2: begin : g_four
        assign product = 18'($signed(slope_term[i])) <<< 2;
      end
      3: begin : g_six
        assign product = (18'($signed(slope_term[i])) <<< 2) + (18'($signed(slope_term[i])) <<< 1);
      end
      default: begin : g_eight
        assign product = 18'($signed(slope_term[i])) <<< 3;
      end
    endcase

    if (OFFSET > 0) begin : g_below
      assign residual = shared_wide - product;
    end else begin : g_above
      assign residual = shared_wide + product;
    end

    // Saturate the half magnitude at 127
    assign upper = residual[17:7];
    assign unsaturated = residual[17] ? (&upper && (|residual[6:0])) : ~|upper;
    assign half = residual[17] ? (~residual[6:1] + {5'b00000, ~residual[0]}) : residual[6:1];

    always_ff @(posedge magnitude_clk or negedge rst_n) begin
      if (!rst_n) begin
        saturated_q[i] <= 1'b0;
        half_q[i] <= '0;
      end else begin
        saturated_q[i] <= ~unsaturated;
        half_q[i] <= half;
      end
    end
  end

  // Square the half magnitudes and substitute the saturated square
  // Bits 1 and 3 of every term are zero (a square is 0 or 1 modulo 4, and 65025 is 1 modulo 16), so they
  // are not registered.
  for (genvar i = 0; i < 4; i++) begin : g_square
    logic [13:0] square;
    logic [15:0] term;
    logic        unused_term_bits;

    assign square = {half_q[i], parity[i]} * {half_q[i], parity[i]};
    assign term = saturated_q[i] ? SATURATED_SQUARE : {square, 2'b00};
    assign unused_term_bits = term[1] ^ term[3];

    always_ff @(posedge square_clk or negedge rst_n) begin
      if (!rst_n) begin
        term_q[i] <= '0;
      end else begin
        term_q[i] <= {term[15:4], term[2], term[0]};
      end
    end
  end

  // Sum the four terms
  always_comb begin
    total = '0;
    for (int i = 0; i < 4; i++) begin
      total = total + {2'b00, term_q[i][13:2], 1'b0, term_q[i][1], 1'b0, term_q[i][0]};
    end
  end

  // Saturate the score
  always_ff @(posedge score_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_q <= '0;
    end else begin
      score_q <= (|total[17:16]) ? 16'hFFFF : total[15:0];
    end
  end

endmodule
