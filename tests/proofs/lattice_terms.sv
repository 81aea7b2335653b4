// Fit terms from lattice coordinates

module lattice_terms (
  input  logic signed [17:0] shared_x,
  input  logic signed [17:0] shared_y,
  input  logic signed [13:0] slope_x,
  input  logic signed [13:0] slope_y,
  output logic [3:0][16:0]   shared,
  output logic [3:0][11:0]   slope,
  output logic               fits
);

  // Span the lattice of the halved residual matrix
  // The fit's shared terms are the matrix times the positions and its slopes the matrix times the laterality
  // times the step, so both are x * (5, -10, 5, 0) + y * (4, -7, 2, 1) for integers x and y. These
  // coordinates reach every such vector that fits the ports.
  localparam int BASIS_X [4] = '{5, -10, 5, 0};
  localparam int BASIS_Y [4] = '{4, -7, 2, 1};

  logic signed [23:0] shared_wide [4];
  logic signed [23:0] slope_wide [4];
  logic [3:0]         shared_fits;
  logic [3:0]         slope_fits;

  for (genvar i = 0; i < 4; i++) begin : g_term
    assign shared_wide[i] = 24'(BASIS_X[i]) * 24'(shared_x) + 24'(BASIS_Y[i]) * 24'(shared_y);
    assign slope_wide[i] = 24'(BASIS_X[i]) * 24'(slope_x) + 24'(BASIS_Y[i]) * 24'(slope_y);
    assign shared[i] = shared_wide[i][16:0];
    assign slope[i] = slope_wide[i][11:0];
    assign shared_fits[i] = (shared_wide[i] >= -24'sd65536) && (shared_wide[i] <= 24'sd65535);
    assign slope_fits[i] = (slope_wide[i] >= -24'sd2048) && (slope_wide[i] <= 24'sd2047);
  end

  assign fits = &shared_fits && &slope_fits;

endmodule
