// Tarpon-SF top

module tarpon_sf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0]  scan_out,

  input  logic [255:0] cand_data,
  input  logic [3:0]   cand_valid,
  output logic [3:0]   cand_ready,

  output logic [223:0] seg_data,
  output logic [3:0]   seg_valid,

  input  logic         ahb_hsel,
  input  logic [12:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  logic         clk_rst_n;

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
  logic [3:0]   hist_rsp_valid;
  logic [127:0] hist_rsp_data;

  logic [255:0] feed_data;
  logic [3:0]   feed_valid;
  logic [3:0]   feed_ready;

  logic [223:0] tile_seg_data;
  logic [3:0]   tile_seg_valid;
  logic [31:0]  tile_hist_bin;
  logic [3:0]   tile_hist_valid;

  logic [3:0]   lane_mask;
  logic [3:0]   fifo_valid;

  // Synchronize the compute reset
  tarpon_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  // Register slave and configuration transfer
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

  // Discard every candidate taken at a masked lane before its FIFO; cand_ready keeps its meaning
  assign fifo_valid = cand_valid & ~lane_mask;

  // Lane 0
  tarpon_fifo u_fifo0 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .cand_data       (cand_data[63:0]),
    .cand_valid      (fifo_valid[0]),
    .cand_ready      (cand_ready[0]),
    .lane_configured (lane_cfg_valid[0]),
    .feed_data       (feed_data[63:0]),
    .feed_valid      (feed_valid[0]),
    .feed_ready      (feed_ready[0])
  );

  tarpon_tile u_tile0 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .cand_data       (feed_data[63:0]),
    .cand_valid      (feed_valid[0]),
    .cand_ready      (feed_ready[0]),
    .cfg_valid       (lane_cfg_valid[0]),
    .cfg_load_t      (lane_cfg_load_t[0]),
    .cfg_window      (lane_cfg_window[9:0]),
    .cfg_score_limit (lane_cfg_score_limit[15:0]),
    .cfg_step        (lane_cfg_step[7:0]),
    .cfg_shift       (lane_cfg_shift[2:0]),
    .cfg_t_init      (lane_cfg_t_init[15:0]),
    .cfg_hist_shift  (lane_cfg_hist_shift[3:0]),
    .seg_data        (tile_seg_data[55:0]),
    .seg_valid       (tile_seg_valid[0]),
    .hist_bin        (tile_hist_bin[7:0]),
    .hist_valid      (tile_hist_valid[0])
  );

  tarpon_hist u_hist0 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .hist_bin   (tile_hist_bin[7:0]),
    .hist_valid (tile_hist_valid[0]),
    .cmd_valid  (hist_cmd_valid[0]),
    .cmd_clear  (hist_cmd_clear[0]),
    .cmd_bin    (hist_cmd_bin[7:0]),
    .rsp_valid  (hist_rsp_valid[0]),
    .rsp_data   (hist_rsp_data[31:0])
  );

  tarpon_seg_path u_seg0 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .seg_in        (tile_seg_data[55:0]),
    .seg_in_valid  (tile_seg_valid[0]),
    .seg_out       (seg_data[55:0]),
    .seg_out_valid (seg_valid[0])
  );

  // Lane 1
  tarpon_fifo u_fifo1 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .cand_data       (cand_data[127:64]),
    .cand_valid      (fifo_valid[1]),
    .cand_ready      (cand_ready[1]),
    .lane_configured (lane_cfg_valid[1]),
    .feed_data       (feed_data[127:64]),
    .feed_valid      (feed_valid[1]),
    .feed_ready      (feed_ready[1])
  );

  tarpon_tile u_tile1 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .cand_data       (feed_data[127:64]),
    .cand_valid      (feed_valid[1]),
    .cand_ready      (feed_ready[1]),
    .cfg_valid       (lane_cfg_valid[1]),
    .cfg_load_t      (lane_cfg_load_t[1]),
    .cfg_window      (lane_cfg_window[19:10]),
    .cfg_score_limit (lane_cfg_score_limit[31:16]),
    .cfg_step        (lane_cfg_step[15:8]),
    .cfg_shift       (lane_cfg_shift[5:3]),
    .cfg_t_init      (lane_cfg_t_init[31:16]),
    .cfg_hist_shift  (lane_cfg_hist_shift[7:4]),
    .seg_data        (tile_seg_data[111:56]),
    .seg_valid       (tile_seg_valid[1]),
    .hist_bin        (tile_hist_bin[15:8]),
    .hist_valid      (tile_hist_valid[1])
  );

  tarpon_hist u_hist1 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .hist_bin   (tile_hist_bin[15:8]),
    .hist_valid (tile_hist_valid[1]),
    .cmd_valid  (hist_cmd_valid[1]),
    .cmd_clear  (hist_cmd_clear[1]),
    .cmd_bin    (hist_cmd_bin[15:8]),
    .rsp_valid  (hist_rsp_valid[1]),
    .rsp_data   (hist_rsp_data[63:32])
  );

  tarpon_seg_path u_seg1 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .seg_in        (tile_seg_data[111:56]),
    .seg_in_valid  (tile_seg_valid[1]),
    .seg_out       (seg_data[111:56]),
    .seg_out_valid (seg_valid[1])
  );

  // Lane 2
  tarpon_fifo u_fifo2 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .cand_data       (cand_data[191:128]),
    .cand_valid      (fifo_valid[2]),
    .cand_ready      (cand_ready[2]),
    .lane_configured (lane_cfg_valid[2]),
    .feed_data       (feed_data[191:128]),
    .feed_valid      (feed_valid[2]),
    .feed_ready      (feed_ready[2])
  );

  tarpon_tile u_tile2 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .cand_data       (feed_data[191:128]),
    .cand_valid      (feed_valid[2]),
    .cand_ready      (feed_ready[2]),
    .cfg_valid       (lane_cfg_valid[2]),
    .cfg_load_t      (lane_cfg_load_t[2]),
    .cfg_window      (lane_cfg_window[29:20]),
    .cfg_score_limit (lane_cfg_score_limit[47:32]),
    .cfg_step        (lane_cfg_step[23:16]),
    .cfg_shift       (lane_cfg_shift[8:6]),
    .cfg_t_init      (lane_cfg_t_init[47:32]),
    .cfg_hist_shift  (lane_cfg_hist_shift[11:8]),
    .seg_data        (tile_seg_data[167:112]),
    .seg_valid       (tile_seg_valid[2]),
    .hist_bin        (tile_hist_bin[23:16]),
    .hist_valid      (tile_hist_valid[2])
  );

  tarpon_hist u_hist2 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .hist_bin   (tile_hist_bin[23:16]),
    .hist_valid (tile_hist_valid[2]),
    .cmd_valid  (hist_cmd_valid[2]),
    .cmd_clear  (hist_cmd_clear[2]),
    .cmd_bin    (hist_cmd_bin[23:16]),
    .rsp_valid  (hist_rsp_valid[2]),
    .rsp_data   (hist_rsp_data[95:64])
  );

  tarpon_seg_path u_seg2 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .seg_in        (tile_seg_data[167:112]),
    .seg_in_valid  (tile_seg_valid[2]),
    .seg_out       (seg_data[167:112]),
    .seg_out_valid (seg_valid[2])
  );

  // Lane 3
  tarpon_fifo u_fifo3 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .cand_data       (cand_data[255:192]),
    .cand_valid      (fifo_valid[3]),
    .cand_ready      (cand_ready[3]),
    .lane_configured (lane_cfg_valid[3]),
    .feed_data       (feed_data[255:192]),
    .feed_valid      (feed_valid[3]),
    .feed_ready      (feed_ready[3])
  );

  tarpon_tile u_tile3 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .cand_data       (feed_data[255:192]),
    .cand_valid      (feed_valid[3]),
    .cand_ready      (feed_ready[3]),
    .cfg_valid       (lane_cfg_valid[3]),
    .cfg_load_t      (lane_cfg_load_t[3]),
    .cfg_window      (lane_cfg_window[39:30]),
    .cfg_score_limit (lane_cfg_score_limit[63:48]),
    .cfg_step        (lane_cfg_step[31:24]),
    .cfg_shift       (lane_cfg_shift[11:9]),
    .cfg_t_init      (lane_cfg_t_init[63:48]),
    .cfg_hist_shift  (lane_cfg_hist_shift[15:12]),
    .seg_data        (tile_seg_data[223:168]),
    .seg_valid       (tile_seg_valid[3]),
    .hist_bin        (tile_hist_bin[31:24]),
    .hist_valid      (tile_hist_valid[3])
  );

  tarpon_hist u_hist3 (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .hist_bin   (tile_hist_bin[31:24]),
    .hist_valid (tile_hist_valid[3]),
    .cmd_valid  (hist_cmd_valid[3]),
    .cmd_clear  (hist_cmd_clear[3]),
    .cmd_bin    (hist_cmd_bin[31:24]),
    .rsp_valid  (hist_rsp_valid[3]),
    .rsp_data   (hist_rsp_data[127:96])
  );

  tarpon_seg_path u_seg3 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .seg_in        (tile_seg_data[223:168]),
    .seg_in_valid  (tile_seg_valid[3]),
    .seg_out       (seg_data[223:168]),
    .seg_out_valid (seg_valid[3])
  );

  // Tie off the top's own chains 16 to 23. Their flops are replaced and stitched in the layout, which is where
  // scan_in[23:16] is first used.
  assign scan_out[23:16] = '0;

endmodule
