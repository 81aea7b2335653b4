// Control and configuration

module tarpon_control (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         clk,
  input  logic         clk_rst_n,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [12:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic [3:0]   lane_cfg_valid,
  output logic [3:0]   lane_cfg_load_t,
  output logic [39:0]  lane_cfg_window,
  output logic [63:0]  lane_cfg_score_limit,
  output logic [31:0]  lane_cfg_step,
  output logic [11:0]  lane_cfg_shift,
  output logic [63:0]  lane_cfg_t_init,
  output logic [15:0]  lane_cfg_hist_shift,

  output logic [3:0]   hist_cmd_valid,
  output logic [3:0]   hist_cmd_clear,
  output logic [31:0]  hist_cmd_bin,
  input  logic [3:0]   hist_rsp_valid,
  input  logic [127:0] hist_rsp_data,

  output logic [3:0]   lane_mask
);

  logic [2:0]   compute_up_q;
  logic         compute_up_sync;
  logic         compute_in_reset;
  logic [227:0] staging_config;
  logic [227:0] active_config;
  logic [3:0]   apply_start;
  logic         apply_load_t;
  logic [3:0]   config_idle;
  logic [3:0]   config_busy;
  logic [3:0]   config_pull;
  logic [3:0]   configured;
  logic [3:0]   hist_start;
  logic         hist_clear;
  logic [7:0]   hist_bin;
  logic [3:0]   hist_idle;
  logic [3:0]   hist_done;
  logic [3:0]   mask;

  // Report a compute reset to hclk
  // The flag stays low three cycles after the reset ends, so even the
  // shortest reset is seen by at least one hclk edge.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      compute_up_q <= 3'd0;
    end else begin
      compute_up_q <= {compute_up_q[1:0], 1'b1};
    end
  end

  tarpon_sync u_compute_up_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (compute_up_q[2]),
    .q     (compute_up_sync)
  );

  assign compute_in_reset = ~compute_up_sync;

  tarpon_ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .staging_config   (staging_config),
    .active_config    (active_config),
    .apply_start      (apply_start),
    .apply_load_t     (apply_load_t),
    .config_idle      (config_idle),
    .config_busy      (config_busy),
    .config_pull      (config_pull),
    .configured       (configured),
    .hist_start       (hist_start),
    .hist_clear       (hist_clear),
    .hist_bin         (hist_bin),
    .hist_idle        (hist_idle),
    .hist_done        (hist_done),
    .hist_count       (hist_rsp_data),
    .compute_in_reset (compute_in_reset),
    .lane_mask        (mask)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [56:0] cfg_config;

    tarpon_control_config_link u_config_link (
      .hclk             (hclk),
      .hresetn          (hresetn),
      .clk              (clk),
      .clk_rst_n        (clk_rst_n),
      .scan_en          (scan_en),
      .staging_config   (staging_config[57 * lane +: 57]),
      .apply_start      (apply_start[lane]),
      .apply_load_t     (apply_load_t),
      .compute_in_reset (compute_in_reset),
      .idle             (config_idle[lane]),
      .busy             (config_busy[lane]),
      .pull             (config_pull[lane]),
      .configured       (configured[lane]),
      .active_config    (active_config[57 * lane +: 57]),
      .cfg_valid        (lane_cfg_valid[lane]),
      .cfg_load_t       (lane_cfg_load_t[lane]),
      .cfg_config       (cfg_config)
    );

    // Unpack the lane's configuration
    assign lane_cfg_window[10 * lane +: 10] = cfg_config[9:0];
    assign lane_cfg_score_limit[16 * lane +: 16] = cfg_config[25:10];
    assign lane_cfg_step[8 * lane +: 8] = cfg_config[33:26];
    assign lane_cfg_shift[3 * lane +: 3] = cfg_config[36:34];
    assign lane_cfg_t_init[16 * lane +: 16] = cfg_config[52:37];
    assign lane_cfg_hist_shift[4 * lane +: 4] = cfg_config[56:53];

    tarpon_control_hist_link u_hist_link (
      .hclk             (hclk),
      .hresetn          (hresetn),
      .clk              (clk),
      .clk_rst_n        (clk_rst_n),
      .scan_en          (scan_en),
      .start            (hist_start[lane]),
      .start_clear      (hist_clear),
      .start_bin        (hist_bin),
      .compute_in_reset (compute_in_reset),
      .idle             (hist_idle[lane]),
      .done             (hist_done[lane]),
      .cmd_valid        (hist_cmd_valid[lane]),
      .cmd_clear        (hist_cmd_clear[lane]),
      .cmd_bin          (hist_cmd_bin[8 * lane +: 8]),
      .rsp_valid        (hist_rsp_valid[lane])
    );

    // Carry the lane's mask bit into clk, on the compute reset
    tarpon_sync u_mask_sync (
      .clk   (clk),
      .rst_n (clk_rst_n),
      .d     (mask[lane]),
      .q     (lane_mask[lane])
    );
  end

endmodule
