// Configuration valid check

module config_valid_check (
  input logic        hclk,
  input logic        hresetn,
  input logic        clk,
  input logic        clk_rst_n,
  input logic [56:0] staging_config,
  input logic        apply_start,
  input logic        apply_load_t,
  input logic        compute_in_reset
);

  logic        idle;
  logic        busy;
  logic        pull;
  logic        configured;
  logic [56:0] active_config;
  logic        cfg_valid;
  logic        cfg_load_t;
  logic [56:0] cfg_config;
  logic        valid_seen_q;
  logic        started_q = 1'b0;

  tarpon_control_config_link u_link (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .clk              (clk),
    .clk_rst_n        (clk_rst_n),
    .scan_en          (1'b0),
    .staging_config   (staging_config),
    .apply_start      (apply_start),
    .apply_load_t     (apply_load_t),
    .compute_in_reset (compute_in_reset),
    .idle             (idle),
    .busy             (busy),
    .pull             (pull),
    .configured       (configured),
    .active_config    (active_config),
    .cfg_valid        (cfg_valid),
    .cfg_load_t       (cfg_load_t),
    .cfg_config       (cfg_config)
  );

  // Follow cfg_valid
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      valid_seen_q <= 1'b0;
    end else begin
      valid_seen_q <= cfg_valid;
    end
  end

  // Start with both sides in reset
  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!clk_rst_n && !hresetn);
    end

    // Clear cfg_valid in reset, and raise it only with the load pulse
    if (!clk_rst_n) begin
      assert (!cfg_valid);
    end
    if (cfg_valid && !valid_seen_q) begin
      assert (cfg_load_t);
    end
  end

endmodule
