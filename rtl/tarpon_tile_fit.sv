// Shared fit terms

module tarpon_tile_fit (
  input  logic               position_clk,
  input  logic               shared_clk,
  input  logic               rst_n,
  input  logic [47:0]        times,
  input  logic [3:0]         lat,
  input  logic [11:0]        head,
  input  logic [7:0]         step,
  output logic [3:0][16:0]   shared_q,
  output logic [3:0][11:0]   slope_q
);

  // Use half the residual matrix
  // Every entry of the matrix is even and its product with a sign vector is a multiple of four, so the
  // terms are held as C/2 and E/4 and no register bit is constant.
  localparam int HALF_MATRIX [4][4] = '{
    '{ 3, -4, -1,  2},
    '{-4,  7, -2, -1},
    '{-1, -2,  7, -4},
    '{ 2, -1, -4,  3}
  };

  localparam logic [13:0] HALF_CELL = 14'd493;

  logic signed [13:0] position_next [4];
  logic signed [13:0] position_q [4];
  logic signed [11:0] slope_next [4];
  logic signed [11:0] slope_stage_q [4];
  logic signed [16:0] wide [4];
  logic signed [16:0] shared_next [4];

  logic [9:0]  step_triple;
  logic [10:0] step_fivefold;
  logic [10:0] step_sevenfold;

  // Find the positions around the head time
  for (genvar j = 0; j < 4; j++) begin : g_position
    logic [11:0] hit;
    logic [13:0] added;
    logic [13:0] taken;

    assign hit = times[12*j +: 12];
    assign added = {2'b00, lat[j] ? hit : head};
    assign taken = {2'b00, lat[j] ? head : hit};

    if (j % 2 == 1) begin : g_staggered
      assign position_next[j] = $signed(HALF_CELL + added - taken);
    end else begin : g_plain
      assign position_next[j] = $signed(added - taken);
    end
  end

  // Form the odd multiples of the step
  assign step_triple = {1'b0, step, 1'b0} + {2'b00, step};
  assign step_fivefold = {1'b0, step, 2'b00} + {3'b000, step};
  assign step_sevenfold = {step, 3'b000} - {3'b000, step};

  // Scale the step by each layer's laterality factor
  for (genvar i = 0; i < 4; i++) begin : g_slope
    int          factor;
    logic [2:0]  size;
    logic [10:0] magnitude;

    always_comb begin
      factor = 0;
      for (int j = 0; j < 4; j++) begin
        if (lat[j]) begin
          factor = factor + HALF_MATRIX[i][j];
        end
      end
    end

    assign size = (factor < 0) ? 3'(-factor) : 3'(factor);

    always_comb begin
      case (size)
        3'd1: magnitude = {3'b000, step};
        3'd2: magnitude = {2'b00, step, 1'b0};
        3'd3: magnitude = {1'b0, step_triple};
        3'd4: magnitude = {1'b0, step, 2'b00};
        3'd5: magnitude = step_fivefold;
        3'd6: magnitude = {step_triple, 1'b0};
        3'd7: magnitude = step_sevenfold;
        default: magnitude = '0;
      endcase
    end

    assign slope_next[i] = (factor < 0) ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  end

  // Register positions and slopes
  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        position_q[j] <= '0;
        slope_stage_q[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        position_q[j] <= position_next[j];
        slope_stage_q[j] <= slope_next[j];
      end
    end
  end

  // Apply the halved matrix to the positions
  for (genvar j = 0; j < 4; j++) begin : g_wide
    assign wide[j] = 17'(position_q[j]);
  end

  assign shared_next[0] = wide[0] + (wide[0] <<< 1) - (wide[1] <<< 2) - wide[2] + (wide[3] <<< 1);
  assign shared_next[1] = (wide[1] <<< 3) - wide[1] - (wide[0] <<< 2) - (wide[2] <<< 1) - wide[3];
  assign shared_next[2] = (wide[2] <<< 3) - wide[2] - wide[0] - (wide[1] <<< 1) - (wide[3] <<< 2);
  assign shared_next[3] = wide[3] + (wide[3] <<< 1) + (wide[0] <<< 1) - wide[1] - (wide[2] <<< 2);

  // Register the shared terms
  always_ff @(posedge shared_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        shared_q[i] <= '0;
        slope_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        shared_q[i] <= shared_next[i];
        slope_q[i] <= slope_stage_q[i];
      end
    end
  end

endmodule
