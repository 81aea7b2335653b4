// Histogram count saturation check

module hist_saturation_check (
  input logic [31:0] count,
  input logic [1:0]  amount
);

  logic [31:0] result;
  logic [63:0] wide_sum;
  logic [63:0] expected;

  tarpon_hist_increment u_increment (
    .count  (count),
    .amount (amount),
    .result (result)
  );

  // Compute the count without a width limit, then clip it
  assign wide_sum = {32'd0, count} + {62'd0, amount};
  assign expected = (wide_sum > 64'h0000_0000_FFFF_FFFF) ? 64'h0000_0000_FFFF_FFFF : wide_sum;

  always_comb begin
    // Add exactly, and stop at 2^32 - 1
    assert ({32'd0, result} == expected);

    // Never wrap
    assert (result >= count);

    // Keep a full bin full
    if (count == 32'hFFFF_FFFF) begin
      assert (result == 32'hFFFF_FFFF);
    end
  end

endmodule
