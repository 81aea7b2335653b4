// Compute reset synchronizer

module tarpon_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1_q <= 1'b0;
      sync_stage2_q <= 1'b0;
    end else begin
      sync_stage1_q <= 1'b1;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  // Hand the pin straight through in test mode so that scan controls the reset
  assign rst_n_out = test_mode ? rst_n : sync_stage2_q;

endmodule
