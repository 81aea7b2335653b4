// Output reset check

module output_reset_check (
  input logic               clk,
  input logic               rst_n,
  input logic signed [13:0] time_zero,
  input logic [15:0]        score,
  input logic [2:0]         index,
  input logic [11:0]        base_cell,
  input logic [3:0]         lat,
  input logic               scored,
  input logic               accept,
  input logic [15:0]        newest,
  input logic [3:0]         hist_shift,
  input logic               load,
  input logic               decision_enable,
  input logic               bin_enable
);

  logic        clk_rst_n;
  logic        decision_clk;
  logic        bin_clk;
  logic        started_q = 1'b0;

  logic [55:0] seg_data [3];
  logic        seg_valid [3];
  logic [7:0]  hist_bin [3];
  logic        hist_valid [3];

  // Release the compute reset through the synchronizer, as the top does in functional mode
  tarpon_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (clk_rst_n)
  );

  // Clock the two gated stages as the tile does
  tarpon_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (decision_enable),
    .scan_en   (1'b0),
    .gated_clk (decision_clk)
  );

  tarpon_clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (bin_enable),
    .scan_en   (1'b0),
    .gated_clk (bin_clk)
  );

  // Original, then each mutant
  tarpon_tile_output u_original (
    .clk (clk), .rst_n (clk_rst_n), .scan_en (1'b0), .decision_clk (decision_clk), .bin_clk (bin_clk),
    .time_zero (time_zero), .score (score), .index (index), .base_cell (base_cell), .lat (lat),
    .scored (scored), .accept (accept), .newest (newest), .hist_shift (hist_shift), .load (load),
    .seg_data (seg_data[0]), .seg_valid (seg_valid[0]), .hist_bin (hist_bin[0]), .hist_valid (hist_valid[0])
  );

  tarpon_tile_output_hist_valid u_hist_valid (
    .clk (clk), .rst_n (clk_rst_n), .scan_en (1'b0), .decision_clk (decision_clk), .bin_clk (bin_clk),
    .time_zero (time_zero), .score (score), .index (index), .base_cell (base_cell), .lat (lat),
    .scored (scored), .accept (accept), .newest (newest), .hist_shift (hist_shift), .load (load),
    .seg_data (seg_data[1]), .seg_valid (seg_valid[1]), .hist_bin (hist_bin[1]), .hist_valid (hist_valid[1])
  );

  tarpon_tile_output_bin_accept u_bin_accept (
    .clk (clk), .rst_n (clk_rst_n), .scan_en (1'b0), .decision_clk (decision_clk), .bin_clk (bin_clk),
    .time_zero (time_zero), .score (score), .index (index), .base_cell (base_cell), .lat (lat),
    .scored (scored), .accept (accept), .newest (newest), .hist_shift (hist_shift), .load (load),
    .seg_data (seg_data[2]), .seg_valid (seg_valid[2]), .hist_bin (hist_bin[2]), .hist_valid (hist_valid[2])
  );

  // Start in reset, and hold it to the first clock edge
  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end

    // The tracker's scored_q and accept_q, and the configuration link's load pulse, reset to 0
    if (!clk_rst_n) begin
      assume (!scored && !accept && !load);
    end

    // Agree whenever the compute side is out of reset, which is when the top's registers read the outputs
    if (clk_rst_n) begin
      for (int m = 1; m < 3; m++) begin
        assert (seg_data[m] == seg_data[0]);
        assert (seg_valid[m] == seg_valid[0]);
        assert (hist_bin[m] == hist_bin[0]);
        assert (hist_valid[m] == hist_valid[0]);
      end
    end
  end

endmodule
