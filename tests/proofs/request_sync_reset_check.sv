// Request synchronizer reset check

module request_sync_reset_check (
  input logic clk,
  input logic rst_n,
  input logic request
);

  logic clk_rst_n;
  logic request_sync;
  logic request_sync_mutant;
  logic started_q = 1'b0;

  // Release the compute reset through the synchronizer, as the top does in functional mode
  tarpon_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (clk_rst_n)
  );

  // The configuration link's request synchronizer, then the mutant
  tarpon_sync #(
    .RESET_VALUE (1'b1)
  ) u_original (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  tarpon_sync_mutant #(
    .RESET_VALUE (1'b1)
  ) u_mutant (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request),
    .q     (request_sync_mutant)
  );

  // Start in reset, and hold it to the first clock edge
  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end

    // Agree whenever the compute side is out of reset, which is when the link's registers read it
    if (clk_rst_n) begin
      assert (request_sync == request_sync_mutant);
    end
  end

endmodule
