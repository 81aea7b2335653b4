// Segment output path

module tarpon_seg_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [55:0] seg_in,
  input  logic        seg_in_valid,

  output logic [55:0] seg_out,
  output logic        seg_out_valid
);

  logic        south_valid_q;
  logic [55:0] south_data_q;
  logic        south_clk;
  logic        east_valid_q;
  logic [55:0] east_data_q;
  logic        east_clk;

  // Register at the tile's south edge
  tarpon_clock_gate u_gate_south (
    .clk       (clk),
    .enable    (seg_in_valid),
    .scan_en   (scan_en),
    .gated_clk (south_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      south_valid_q <= 1'b0;
    end else begin
      south_valid_q <= seg_in_valid;
    end
  end

  always_ff @(posedge south_clk or negedge rst_n) begin
    if (!rst_n) begin
      south_data_q <= '0;
    end else begin
      south_data_q <= seg_in;
    end
  end

  // Register at the east edge
  tarpon_clock_gate u_gate_east (
    .clk       (clk),
    .enable    (south_valid_q),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid_q <= 1'b0;
    end else begin
      east_valid_q <= south_valid_q;
    end
  end

  always_ff @(posedge east_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_data_q <= '0;
    end else begin
      east_data_q <= south_data_q;
    end
  end

  assign seg_out = east_data_q;
  assign seg_out_valid = east_valid_q;

endmodule
