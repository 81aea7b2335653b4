// Idle and masked lanes for power

`timescale 1ns/1ps

module idle_tb;

  localparam int LANES = 4;
  localparam int MAX_LINES = 1 << 16;
  localparam int LATENCY = 20;
  localparam int MASK_CYCLES = 4;
  localparam int DRAIN_CYCLES = 24;
  localparam int READ_WINDOW_CYCLES = 32;
  localparam int HANG_HCLK = 2000;
  localparam int MAX_ERRORS = 10;
  localparam logic [12:0] LANE_PAGE = 13'h040;
  localparam logic [12:0] REG_CONTROL = 13'h018;
  localparam logic [12:0] REG_STATUS = 13'h01C;
  localparam logic [12:0] REG_ACTIVE = 13'h020;
  localparam logic [12:0] REG_MASK = 13'h038;
  localparam logic [12:0] HIST_BASE = 13'h1000;
  localparam logic [12:0] HIST_PAGE = 13'h0400;
  localparam logic [31:0] APPLY = 32'h1;
  localparam logic [31:0] LOAD_T = 32'h2;
  localparam logic [31:0] CONFIGURED = 32'h1;
  localparam logic [31:0] BUSY = 32'h2;
  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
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

  // run settings
  string run_name = "idle";
  real clk_period = 8.3167;
  real hclk_period = 13.333;
  real idle_from_ns = 8000.0;
  int idle_cycles = 4000;
  int window_cycles = 0;
  logic [3:0] mask = 4'h1;
  int unsigned seed = 1;
  string case_folder = "tests/cases/workload";
  string config_file = "";
  logic [63:0] config_words [0:3];
  int errors = 0;

  bit settings_read = 0;

  // Start the clocks once the settings are read, still at time 0
  initial begin
    wait (settings_read);
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    wait (settings_read);
    #(hclk_period / 3);
    forever #(hclk_period / 2) hclk = ~hclk;
  end

  function automatic bit masked_run();
    return run_name == "masked";
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("%s: ERROR at %0.3f ns: %s", run_name, $realtime, message);
    if (masked_run() && errors >= MAX_ERRORS) begin
      $display("MASKED FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  // stimulus of the masked run
  longint unsigned random_state;
  int edges = 0;
  bit stir = 0;
  bit traffic_on = 0;
  bit ports_checked = 0;
  bit bus_owned = 0;
  logic [79:0] cand_words [0:MAX_LINES-1];
  logic [71:0] exp_words [0:MAX_LINES-1];
  logic [31:0] meta_words [0:1];
  int line_count = 0;
  int lane_lines [LANES][$];
  int lane_next [LANES];
  int segment_due [LANES][$];
  int segment_line [LANES][$];
  int segments_seen [LANES];
  int segments_wanted [LANES];
  int last_take [LANES];
  int taken_total = 0;
  logic [55:0] segment_last [LANES];

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  always @(posedge clk)
    edges <= edges + 1;

  // Offer each lane's lines back to back and check the segments at the ports
  // A lane without a candidate carries random words, and the idle bus random control, because the main bench
  // drives its idle inputs that way and the masked run is compared with its workload run.
  always @(negedge clk) begin
    if (stir) begin
      for (int k = 0; k < LANES; k++) begin
        logic [55:0] seen;
        bit offer;
        seen = seg_data[56*k +: 56];

        // segments
        if (ports_checked) begin
          if (segment_due[k].size() > 0 && segment_due[k][0] < edges) begin
            fail($sformatf("lane %0d: no segment at edge %0d for line %0d", k, segment_due[k][0],
                           segment_line[k][0]));
            void'(segment_due[k].pop_front());
            void'(segment_line[k].pop_front());
          end
          if (seg_valid[k] === 1'b1) begin
            if (mask[k]) begin
              fail($sformatf("lane %0d is masked and gives segment 0x%014h at edge %0d", k, seen, edges));
            end else if (segment_due[k].size() == 0 || segment_due[k][0] != edges) begin
              fail($sformatf("lane %0d: unexpected segment 0x%014h at edge %0d", k, seen, edges));
            end else begin
              if (seen !== exp_words[segment_line[k][0]][55:0])
                fail($sformatf("lane %0d: segment 0x%014h at edge %0d, expected 0x%014h (line %0d)", k, seen, edges,
                               exp_words[segment_line[k][0]][55:0], segment_line[k][0]));
              void'(segment_due[k].pop_front());
              void'(segment_line[k].pop_front());
            end
            segments_seen[k]++;
            segment_last[k] = seen;
          end else if (seg_valid[k] !== 1'b0) begin
            fail($sformatf("lane %0d: seg_valid %b at edge %0d", k, seg_valid[k], edges));
          end else if (seen !== segment_last[k]) begin
            fail($sformatf("lane %0d: seg_data changed to 0x%014h at edge %0d without seg_valid", k, seen, edges));
            segment_last[k] = seen;
          end
          if (cand_ready[k] !== 1'b1)
            fail($sformatf("lane %0d: cand_ready %b at edge %0d with the lane configured", k, cand_ready[k], edges));
        end

        // Take the candidate at the coming edge, since cand_ready is a register and holds until then
        offer = traffic_on && lane_next[k] < lane_lines[k].size();
        cand_valid[k] <= offer;
        if (offer) begin
          int line;
          line = lane_lines[k][lane_next[k]];
          cand_data[64*k +: 64] <= cand_words[line][63:0];
          if (cand_ready[k] === 1'b1) begin
            lane_next[k]++;
            last_take[k] = edges + 1;
            taken_total++;
            if (exp_words[line][56] && !mask[k]) begin
              segment_due[k].push_back(edges + LATENCY);
              segment_line[k].push_back(line);
            end
            if (taken_total % 1500 == 0)
              $display("%s: %0d/%0d candidates taken at edge %0d", run_name, taken_total, line_count, edges + 1);
          end
        end else begin
          cand_data[64*k +: 64] <= {random32(), random32()};
        end
      end
    end
  end

  always @(negedge hclk)
    if (stir && !bus_owned) begin
      ahb_hsel <= random32() % 2 == 0;
      ahb_haddr <= 13'(random32());
      ahb_htrans <= TRANS_IDLE;
      ahb_hwrite <= random32() % 2 == 0;
      ahb_hsize <= 3'(random32());
      ahb_hwdata <= random32();
    end

  // Run one transfer, driven and sampled at the falling edge of hclk
  task automatic transfer(input bit write, input logic [12:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic response);
    int waits;
    bus_owned = 1;
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= TRANS_NONSEQ;
    ahb_hwrite <= write;
    ahb_hsize <= SIZE_WORD;
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= TRANS_IDLE;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? data : 32'd0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < HANG_HCLK) begin
      @(negedge hclk);
      waits++;
    end
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("transfer at 0x%04h holds hreadyout low for %0d hclk cycles", address, waits));
    read_data = ahb_hrdata;
    response = ahb_hresp;
    @(negedge hclk);
    ahb_hwdata <= 32'd0;
    bus_owned = 0;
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

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic void stop(string message);
    $display("%s: FAIL, %s", run_name, message);
    $finish;
  endfunction

  // Read the case's candidates and split them into the lanes
  task automatic load_lines();
    string names [3] = '{"meta.hex", "cand.hex", "exp.hex"};
    foreach (names[i])
      if (!file_exists({case_folder, "/", names[i]}))
        stop($sformatf("%s has no %s", case_folder, names[i]));
    $readmemh({case_folder, "/meta.hex"}, meta_words);
    if ($isunknown(meta_words[0]) || $isunknown(meta_words[1]))
      stop($sformatf("%s/meta.hex has no phase and line counts", case_folder));
    if (meta_words[0] != 1)
      stop($sformatf("%s has %0d phases, and the bench feeds one", case_folder, meta_words[0]));
    line_count = int'(meta_words[1]);
    if (line_count < 1 || line_count > MAX_LINES)
      stop($sformatf("%s has %0d lines, outside 1 to %0d", case_folder, line_count, MAX_LINES));
    $readmemh({case_folder, "/cand.hex"}, cand_words);
    $readmemh({case_folder, "/exp.hex"}, exp_words);
    for (int line = 0; line < line_count; line++) begin
      int lane;
      if ($isunknown(cand_words[line]) || $isunknown(exp_words[line]))
        stop($sformatf("line %0d of %s/cand.hex or exp.hex is missing", line, case_folder));
      lane = int'(cand_words[line][67:64]);
      if (cand_words[line][79:68] != 0 || lane >= LANES || exp_words[line][71:66] != 0)
        stop($sformatf("line %0d of %s names phase %0d, lane %0d, kind %0d", line, case_folder,
                       cand_words[line][79:72], lane, cand_words[line][70:68]));
      lane_lines[lane].push_back(line);
    end
    for (int k = 0; k < LANES; k++) begin
      lane_next[k] = 0;
      segments_seen[k] = 0;
      segments_wanted[k] = 0;
      last_take[k] = 0;
      segment_last[k] = '0;
      if (!mask[k])
        for (int j = 0; j < lane_lines[k].size(); j++)
          segments_wanted[k] += exp_words[lane_lines[k][j]][56];
    end
    $display("%s: %0d candidates from %s, %0d %0d %0d %0d by lane", run_name, line_count, case_folder,
             lane_lines[0].size(), lane_lines[1].size(), lane_lines[2].size(), lane_lines[3].size());
  endtask

  // Wait for every lane to take its lines and give its last segment
  task automatic wait_drained();
    int start;
    int longest;
    start = edges;
    longest = 0;
    for (int k = 0; k < LANES; k++)
      if (lane_lines[k].size() > longest)
        longest = lane_lines[k].size();
    forever begin
      bit drained;
      drained = 1;
      for (int k = 0; k < LANES; k++)
        if (lane_next[k] < lane_lines[k].size() || segment_due[k].size() > 0 || edges < last_take[k] + DRAIN_CYCLES)
          drained = 0;
      if (drained)
        break;
      if (edges - start > 4 * longest + 5000) begin
        for (int k = 0; k < LANES; k++)
          $display("%s: lane %0d took %0d of %0d candidates", run_name, k, lane_next[k], lane_lines[k].size());
        stop("the lanes do not drain");
      end
      @(negedge clk);
    end
  endtask

  // Read the bins that each lane's lines update, with the lanes idle, where the counts are exact
  // A masked lane's bins must read 0 and the other lanes' the counts of their lines.
  task automatic check_histograms();
    for (int k = 0; k < LANES; k++) begin
      int counts [256];
      int reads;
      int wrong;
      foreach (counts[b])
        counts[b] = 0;
      for (int j = 0; j < lane_lines[k].size(); j++)
        if (exp_words[lane_lines[k][j]][57])
          counts[int'(exp_words[lane_lines[k][j]][65:58])]++;
      reads = 0;
      wrong = 0;
      foreach (counts[b])
        if (counts[b] != 0) begin
          logic [31:0] value;
          int wanted;
          wanted = mask[k] ? 0 : counts[b];
          read_register(13'(HIST_BASE + k * HIST_PAGE + 4 * b), value);
          reads++;
          if (value !== 32'(wanted)) begin
            wrong++;
            fail($sformatf("HIST[%0d] of lane %0d reads %0d, expected %0d", b, k, value, wanted));
          end
        end
      $display("%s: lane %0d%s, histogram read at its %0d bins, %0d wrong", run_name, k,
               mask[k] ? string'(" masked") : string'(""), reads, wrong);
    end
  endtask

  // Check a lane's takes and segments against its lines
  task automatic check_counts();
    for (int k = 0; k < LANES; k++) begin
      if (lane_next[k] != lane_lines[k].size())
        fail($sformatf("lane %0d took %0d of %0d candidates", k, lane_next[k], lane_lines[k].size()));
      if (segments_seen[k] != segments_wanted[k])
        fail($sformatf("lane %0d gave %0d segments, expected %0d", k, segments_seen[k], segments_wanted[k]));
      $display("%s: lane %0d%s took %0d candidates and gave %0d segments", run_name, k,
               mask[k] ? string'(" masked") : string'(""), lane_next[k], segments_seen[k]);
    end
  endtask

  initial begin
    logic [31:0] value;
    int polls;

    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("idle_from_ns=%f", idle_from_ns));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("mask=%h", mask));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_folder));
    if (!$value$plusargs("config=%s", config_file))
      config_file = {case_folder, "/cfg.hex"};
    settings_read = 1;

    // Assert both resets with an edge, so that the asynchronous clears act at time 0
    rst_n = 1'b0;
    hresetn = 1'b0;
    if (run_name != "idle" && run_name != "masked")
      stop($sformatf("no run %s, only idle and masked", run_name));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20);
    if (masked_run()) begin
      if (window_cycles <= 0)
        stop("no window length given (+window_cycles)");
      load_lines();
      stir = 1;
    end
    $readmemh(config_file, config_words);
    foreach (config_words[lane])
      if ($isunknown(config_words[lane]))
        stop($sformatf("%s has no configuration for lane %0d", config_file, lane));
    $display("%s: clk %0.4f ns, hclk %0.3f ns, configuration from %s", run_name, clk_period, hclk_period,
             config_file);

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
    $display("%s: every lane configured at %0.3f ns", run_name, $realtime);

    if (masked_run()) begin
      // Mask the lanes, read the mask back and let it reach clk
      read_register(REG_MASK, value);
      if (value !== 32'd0)
        fail($sformatf("MASK reads 0x%08h before its write, expected 0", value));
      write_register(REG_MASK, 32'(mask));
      read_register(REG_MASK, value);
      if (value !== 32'(mask))
        fail($sformatf("MASK reads back 0x%08h, expected 0x%08h", value, 32'(mask)));
      repeat (MASK_CYCLES + 2) @(negedge clk);
      $display("%s: MASK 0x%0h written and read back at edge %0d", run_name, mask, edges);

      // Feed every lane at full rate until its lines run out
      ports_checked = 1;
      traffic_on = 1;
      $display("%s: traffic from edge %0d", run_name, edges);
      wait_drained();
      $display("%s: lanes drained at edge %0d", run_name, edges);
      check_counts();
      repeat (READ_WINDOW_CYCLES + 8) @(negedge clk);
      check_histograms();
      read_register(REG_MASK, value);
      if (value !== 32'(mask))
        fail($sformatf("MASK reads 0x%08h after the traffic, expected 0x%08h", value, 32'(mask)));

      // Hold the inputs as they are until the workload run's number of edges
      $display("%s: checks ended at edge %0d", run_name, edges);
      if (edges > window_cycles)
        fail($sformatf("the checks ended at edge %0d, after the window's %0d edges", edges, window_cycles));
      while (edges < window_cycles)
        @(negedge clk);
      $display("%s: window of %0d edges ends at %0.3f ns", run_name, edges, $realtime);
      if (errors == 0)
        $display("MASKED PASS");
      else
        $display("MASKED FAIL (%0d errors)", errors);
      $finish;
    end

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
