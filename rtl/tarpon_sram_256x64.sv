// FIFO bank of the Tarpon-SF-SP part, 256 x 64 on one port

module tarpon_sram_256x64 #(
  parameter int unsigned Words = 256
) (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [$clog2(Words)-1:0] wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_en,
  input  logic [$clog2(Words)-1:0] rd_addr,
  output logic [63:0] rd_data
);

  logic       write_enable;
  logic       read_enable;
  logic [7:0] address;

  // Disable the port in scan shift
  assign write_enable = wr_en & ~scan_en;
  assign read_enable = rd_en & ~scan_en;

  // One access a cycle: the FIFO never asks for a write and a read of one bank together
  // A bank of fewer words, for a proof at reduced depth, takes the bottom of the macro.
  assign address = 8'(rd_en ? rd_addr : wr_addr);

  // A_DLY is tied high, as the macro's datasheet asks, and every bit of a write is taken
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable | read_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  a_one_access: assert property (@(posedge clk) !(wr_en && rd_en));

endmodule
