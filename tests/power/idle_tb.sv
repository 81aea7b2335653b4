// Idle lanes for power

`timescale 1ns/1ps

module idle_tb;

  localparam int LANES = 4;
  localparam logic [12:0] LANE_PAGE = 13'h040;
  localparam logic [12:0] REG_CONTROL = 13'h018;
  localparam logic [12:0] REG_STATUS = 13'h01C;
  localparam logic [12:0] REG_ACTIVE = 13'h020;
  localparam logic [31:0] APPLY = 32'h1;
  localparam logic [31:0] LOAD_T = 32'h2;
  localparam logic [31:0] CONFIGURED = 32'h1;
  localparam logic [31:0] BUSY = 32'h2;
  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [255:0] cand_data = '0;
  logic [3:0] cand_valid = '0;
  wire [3:0] cand_ready;
  wire [223:0] seg_data;
  wire [3:0] seg_valid;
  logic ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = SIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [23:0] scan_out;

  // A lone slave on the bus: hready is its own hreadyout
  tarpon_sf dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out),
    .cand_data(cand_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .seg_data(seg_data),
    .seg_valid(seg_valid),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  real clk_period = 8.3167;
  real hclk_period = 13.333;
  real idle_from_ns = 8000.0;
  int idle_cycles = 4000;
  string config_file = "tests/cases/workload/cfg.hex";
  logic [63:0] config_words [0:3];
  int errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("idle_from_ns=%f", idle_from_ns));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("config=%s", config_file));
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #(hclk_period / 3);
    forever #(hclk_period / 2) hclk = ~hclk;
  end

  function automatic void fail(string message);
    errors++;
    $display("idle: ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Run one transfer, driven and sampled at the falling edge of hclk
  task automatic transfer(input bit write, input logic [12:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic response);
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= TRANS_NONSEQ;
    ahb_hwrite <= write;
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= TRANS_IDLE;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? data : 32'd0;
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    read_data = ahb_hrdata;
    response = ahb_hresp;
    @(negedge hclk);
    ahb_hwdata <= 32'd0;
  endtask

  task automatic write_register(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic response;
    transfer(1'b1, address, data, unused, response);
    if (response !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%04h answered ERROR", data, address));
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data);
    logic response;
    transfer(1'b0, address, 32'd0, data, response);
    if (response !== 1'b0)
      fail($sformatf("read of 0x%04h answered ERROR", address));
  endtask

  // Split a configuration word of the cases into its six registers
  function automatic logic [31:0] field(logic [63:0] word, int index);
    case (index)
      0: return 32'(word[9:0]);
      1: return 32'(word[25:10]);
      2: return 32'(word[33:26]);
      3: return 32'(word[36:34]);
      4: return 32'(word[52:37]);
      default: return 32'(word[56:53]);
    endcase
  endfunction

  initial begin
    logic [31:0] value;
    int polls;

    $readmemh(config_file, config_words);
    foreach (config_words[lane])
      if ($isunknown(config_words[lane])) begin
        $display("idle: FAIL, %s has no configuration for lane %0d", config_file, lane);
        $finish;
      end
    $display("idle: clk %0.4f ns, hclk %0.3f ns, configuration from %s", clk_period, hclk_period, config_file);

    // Release the fabric reset, then the compute reset
    repeat (4) @(posedge hclk);
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Apply each lane's configuration with LOAD_T
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 6; index++)
        write_register(13'(lane * LANE_PAGE + 4 * index), field(config_words[lane], index));
      write_register(13'(lane * LANE_PAGE + REG_CONTROL), APPLY | (config_words[lane][57] ? LOAD_T : 32'd0));
    end

    // Wait for every transfer to land and read back the active values
    for (int lane = 0; lane < LANES; lane++) begin
      polls = 0;
      do begin
        read_register(13'(lane * LANE_PAGE + REG_STATUS), value);
        polls++;
      end while ((value & (CONFIGURED | BUSY)) !== CONFIGURED && polls < 200);
      if ((value & (CONFIGURED | BUSY)) !== CONFIGURED)
        fail($sformatf("lane %0d STATUS 0x%08h after %0d reads", lane, value, polls));
      for (int index = 0; index < 6; index++) begin
        read_register(13'(lane * LANE_PAGE + REG_ACTIVE + 4 * index), value);
        if (value !== field(config_words[lane], index))
          fail($sformatf("lane %0d ACTIVE register %0d reads 0x%08h, expected 0x%08h", lane, index, value,
                         field(config_words[lane], index)));
      end
    end
    $display("idle: every lane configured at %0.3f ns", $realtime);

    // Hold the lanes and the bus idle from the fixed start of the window
    if ($realtime > idle_from_ns)
      fail($sformatf("configuration ended after the idle window's start at %0.3f ns", idle_from_ns));
    #(idle_from_ns - $realtime);
    $display("idle: window from %0.3f ns for %0d cycles", $realtime, idle_cycles);
    for (int cycle = 0; cycle < idle_cycles; cycle++) begin
      @(negedge clk);
      if (cand_ready !== 4'hF)
        fail($sformatf("cand_ready 0x%h in the idle window", cand_ready));
      if (seg_valid !== 4'h0)
        fail($sformatf("seg_valid 0x%h in the idle window", seg_valid));
      if (errors >= 10)
        break;
      if (cycle % 1000 == 999)
        $display("idle: %0d cycles", cycle + 1);
    end
    $display("idle: window ends at %0.3f ns", $realtime);
    if (errors == 0)
      $display("IDLE PASS");
    else
      $display("IDLE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
