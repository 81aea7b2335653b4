// Lane mask reset check

module lane_mask_reset_check (
  input logic         hclk,
  input logic         hresetn,
  input logic         clk,
  input logic         clk_rst_n,
  input logic         scan_en,
  input logic         ahb_hsel,
  input logic [12:0]  ahb_haddr,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hwrite,
  input logic [2:0]   ahb_hsize,
  input logic [31:0]  ahb_hwdata,
  input logic         ahb_hready,
  input logic [3:0]   hist_rsp_valid,
  input logic [127:0] hist_rsp_data
);

  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [3:0]   lane_cfg_valid;
  logic [3:0]   lane_cfg_load_t;
  logic [39:0]  lane_cfg_window;
  logic [63:0]  lane_cfg_score_limit;
  logic [31:0]  lane_cfg_step;
  logic [11:0]  lane_cfg_shift;
  logic [63:0]  lane_cfg_t_init;
  logic [15:0]  lane_cfg_hist_shift;
  logic [3:0]   hist_cmd_valid;
  logic [3:0]   hist_cmd_clear;
  logic [31:0]  hist_cmd_bin;
  logic [3:0]   lane_mask;
  logic [3:0]   first_stage;
  logic         started_q = 1'b0;

  tarpon_control u_control (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .clk                  (clk),
    .clk_rst_n            (clk_rst_n),
    .scan_en              (scan_en),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .lane_cfg_valid       (lane_cfg_valid),
    .lane_cfg_load_t      (lane_cfg_load_t),
    .lane_cfg_window      (lane_cfg_window),
    .lane_cfg_score_limit (lane_cfg_score_limit),
    .lane_cfg_step        (lane_cfg_step),
    .lane_cfg_shift       (lane_cfg_shift),
    .lane_cfg_t_init      (lane_cfg_t_init),
    .lane_cfg_hist_shift  (lane_cfg_hist_shift),
    .hist_cmd_valid       (hist_cmd_valid),
    .hist_cmd_clear       (hist_cmd_clear),
    .hist_cmd_bin         (hist_cmd_bin),
    .hist_rsp_valid       (hist_rsp_valid),
    .hist_rsp_data        (hist_rsp_data),
    .lane_mask            (lane_mask)
  );

  // Read each lane's first stage
  assign first_stage = {u_control.g_lane[3].u_mask_sync.sync_stage1_q, u_control.g_lane[2].u_mask_sync.sync_stage1_q,
                        u_control.g_lane[1].u_mask_sync.sync_stage1_q, u_control.g_lane[0].u_mask_sync.sync_stage1_q};

  // Start with both sides in reset
  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!clk_rst_n && !hresetn);
    end

    // Clear both stages of every lane while the compute reset is low, whatever MASK holds
    if (!clk_rst_n) begin
      assert (lane_mask == 4'd0);
      assert (first_stage == 4'd0);
    end
  end

endmodule
