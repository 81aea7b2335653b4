// Saturating count increment

module tarpon_hist_increment (
  input  logic [31:0] count,
  input  logic [1:0]  amount,
  output logic [31:0] result
);

  logic [32:0] sum;

  assign sum = {1'b0, count} + {31'd0, amount};
  assign result = sum[32] ? {32{1'b1}} : sum[31:0];

endmodule
