// Tarpon-SF testbench

`timescale 1ns/1ps

module tarpon_sf_tb;

  localparam int LANES = 4;
  localparam int MAX_LINES = 1 << 16;
  localparam int MAX_PHASES = 64;
  localparam int LATENCY = 20;
  localparam int IDLE_CYCLES = 24;
  localparam int READ_WINDOW_CYCLES = 32;
  localparam int READ_LIMIT_CYCLES = 300;
  localparam int SYNC_ALLOWANCE_HCLK = 16;
  localparam int SLOTS = 1 << 12;
  localparam int HANG_HCLK = 2000;
  localparam int MAX_ERRORS = 12;
  localparam int STEADY_MARGIN = 64;
  localparam int MASK_CYCLES = 4;
  localparam real WINDOW_MARGIN = 0.2;
  localparam int SEGMENT_PROBE = 6;
  localparam int SEGMENT_NEUTRAL = 7;
  localparam int PROBE_EDGES = 5;

  // register map
  localparam logic [12:0] REG_CONTROL = 13'h018;
  localparam logic [12:0] REG_STATUS = 13'h01C;
  localparam logic [12:0] REG_ACTIVE = 13'h020;
  localparam logic [12:0] REG_MASK = 13'h038;
  localparam logic [12:0] LANE_PAGE = 13'h040;
  localparam logic [12:0] HIST_BASE = 13'h1000;
  localparam logic [12:0] HIST_PAGE = 13'h0400;

  localparam logic [31:0] APPLY = 32'h1;
  localparam logic [31:0] LOAD_T = 32'h2;
  localparam logic [31:0] CLEAR = 32'h4;
  localparam logic [31:0] CONFIGURED = 32'h1;
  localparam logic [31:0] BUSY = 32'h2;
  localparam logic [31:0] IN_RESET = 32'h4;

  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_BUSY = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [1:0] TRANS_SEQ = 2'd3;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  localparam int MODE_STOP = 0;
  localparam int MODE_FULL = 1;
  localparam int MODE_GAPS = 2;
  localparam int MODE_MIXED = 3;

  localparam int PICK_RANDOM = 0;
  localparam int PICK_BUSY = 1;
  localparam int PICK_RECENT = 2;
  localparam int PICK_QUIET = 3;
  localparam int PICK_MIXED = 4;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b0;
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
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [23:0] scan_out;

  // Take hready from whichever slave owns the data phase, as the bus multiplexer does.
  // Transfers with hsel low go to another slave, which inserts wait states of its own.
  logic slave_selected = 1'b0;
  logic other_hready = 1'b1;
  assign ahb_hready = slave_selected ? ahb_hreadyout : other_hready;

  tarpon_sf dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .test_mode(test_mode),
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
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // run settings
  string test_name = "workload";
  string case_folder = "tests/cases";
  int unsigned seed = 1;
  real clk_period = 8.3167;
  real hclk_period = 13.333;
  real hclk_phase = 0.0;
  real deadline = 3.0e6;
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // verdict
  int error_count = 0;
  string first_error = "";
  bit finished = 0;
  bit checks_on = 0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count == 1)
      first_error = $sformatf("at %0.3f ns: %s", $realtime, message);
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void fatal(string message);
    report_error(message);
    finish_run();
  endfunction

  // vectors
  logic [31:0] meta_words [0:1];
  logic [63:0] cfg_words [0:4*MAX_PHASES-1];
  logic [79:0] cand_words [0:MAX_LINES-1];
  logic [71:0] exp_words [0:MAX_LINES-1];
  int phase_count = 0;
  int line_count = 0;
  int phase_start [0:MAX_PHASES];
  string case_name = "";

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // configuration fields in register order
  function automatic logic [31:0] field_mask(int field);
    case (field)
      0: return 32'h3FF;
      1: return 32'hFFFF;
      2: return 32'hFF;
      3: return 32'h7;
      4: return 32'hFFFF;
      default: return 32'hF;
    endcase
  endfunction

  function automatic logic [31:0] field_default(int field);
    case (field)
      0: return 32'd64;
      1: return 32'd4096;
      2: return 32'd16;
      3: return 32'd3;
      4: return 32'd0;
      default: return 32'd4;
    endcase
  endfunction

  function automatic string field_name(int field);
    case (field)
      0: return "WINDOW";
      1: return "SCORE_LIMIT";
      2: return "STEP";
      3: return "SHIFT";
      4: return "T_INIT";
      default: return "HIST_SHIFT";
    endcase
  endfunction

  function automatic logic [31:0] cfg_field(int phase, int lane, int field);
    logic [63:0] word;
    word = cfg_words[4 * phase + lane];
    case (field)
      0: return 32'(word[9:0]);
      1: return 32'(word[25:10]);
      2: return 32'(word[33:26]);
      3: return 32'(word[36:34]);
      4: return 32'(word[52:37]);
      default: return 32'(word[56:53]);
    endcase
  endfunction

  function automatic bit cfg_load_t(int phase, int lane);
    return cfg_words[4 * phase + lane][57];
  endfunction

  function automatic logic [12:0] lane_reg(int lane, logic [12:0] offset);
    return 13'(lane * LANE_PAGE + offset);
  endfunction

  function automatic logic [12:0] field_reg(int lane, int field);
    return 13'(lane * LANE_PAGE + 4 * field);
  endfunction

  function automatic logic [12:0] active_reg(int lane, int field);
    return 13'(lane * LANE_PAGE + REG_ACTIVE + 4 * field);
  endfunction

  function automatic logic [12:0] hist_reg(int lane, int bin);
    return 13'(HIST_BASE + lane * HIST_PAGE + 4 * bin);
  endfunction

  // AHB master: a queue of transfers, pipelined on the bus
  logic txn_write [SLOTS];
  logic [12:0] txn_addr [SLOTS];
  logic [2:0] txn_size [SLOTS];
  logic [1:0] txn_trans [SLOTS];
  logic txn_sel [SLOTS];
  logic [31:0] txn_wdata [SLOTS];
  bit txn_started [SLOTS];
  bit txn_done [SLOTS];
  bit txn_dropped [SLOTS];
  logic txn_resp [SLOTS];
  logic [31:0] txn_rdata [SLOTS];
  real txn_taken [SLOTS];
  real txn_ended [SLOTS];
  int txn_waits [SLOTS];
  int txn_count = 0;
  int txn_issued = 0;
  int bus_address = -1;
  int bus_data = -1;
  event txn_event;
  bit fabric_release = 0;
  int apply_waits = 0;
  real fabric_release_time = 0.0;
  bit other_waits_on = 0;
  int other_wait = 0;

  task automatic drive_address();
    if (txn_issued < txn_count) begin
      int slot;
      slot = txn_issued % SLOTS;
      bus_address = txn_issued;
      txn_issued++;
      ahb_hsel <= txn_sel[slot];
      ahb_haddr <= txn_addr[slot];
      ahb_htrans <= txn_trans[slot];
      ahb_hwrite <= txn_write[slot];
      ahb_hsize <= txn_size[slot];
    end else begin
      bus_address = -1;
      ahb_hsel <= random32() % 2 == 0;
      ahb_haddr <= 13'(random32());
      ahb_htrans <= TRANS_IDLE;
      ahb_hwrite <= random32() % 2 == 0;
      ahb_hsize <= 3'(random32());
    end
  endtask

  always @(posedge hclk) begin : master
    if (hresetn !== 1'b1) begin
      ahb_hwdata <= random32();
      if (fabric_release) begin
        // release synchronously and offer a transfer in the first cycle after it
        fabric_release = 0;
        fabric_release_time = $realtime;
        hresetn <= 1'b1;
        drive_address();
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= TRANS_IDLE;
      end
    end else if (ahb_hready === 1'b1) begin
      if (bus_data >= 0) begin
        int slot;
        slot = bus_data % SLOTS;
        txn_resp[slot] = ahb_hresp;
        txn_rdata[slot] = ahb_hrdata;
        txn_ended[slot] = $realtime;
        txn_done[slot] = 1;
      end
      bus_data = bus_address;
      slave_selected <= ahb_hsel;
      other_hready <= 1'b1;
      if (bus_data >= 0) begin
        int slot;
        slot = bus_data % SLOTS;
        txn_taken[slot] = $realtime;
        txn_started[slot] = 1;
        ahb_hwdata <= txn_write[slot] ? txn_wdata[slot] : random32();
        if (!txn_sel[slot] && txn_trans[slot][1] && other_waits_on) begin
          other_wait = random_below(4);
          other_hready <= other_wait == 0;
        end
      end else begin
        ahb_hwdata <= random32();
      end
      drive_address();
      -> txn_event;
    end else if (bus_data >= 0) begin
      int slot;
      slot = bus_data % SLOTS;
      txn_waits[slot]++;
      if (other_wait > 0) begin
        other_wait--;
        other_hready <= other_wait == 0;
      end
      if (txn_waits[slot] > HANG_HCLK)
        fatal($sformatf("AHB %s of 0x%04h holds hreadyout low for %0d hclk cycles",
                        txn_write[slot] ? string'("write") : string'("read"), txn_addr[slot], HANG_HCLK));
    end
  end

  always @(negedge hresetn) begin : bus_reset
    if (bus_data >= 0) begin
      txn_dropped[bus_data % SLOTS] = 1;
      -> txn_event;
    end
    if (bus_address >= 0)
      txn_issued = bus_address;
    bus_data = -1;
    bus_address = -1;
    other_wait = 0;
    slave_selected <= 1'b0;
    other_hready <= 1'b1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= TRANS_IDLE;
  end

  // AHB slave protocol monitor
  bit monitor_active = 0;
  bit monitor_read = 0;
  bit monitor_error_first = 0;

  always @(posedge hclk) begin : ahb_monitor
    if (!checks_on || hresetn !== 1'b1) begin
      if (checks_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0))
        report_error($sformatf("AHB slave in fabric reset: hreadyout %b, hresp %b, hrdata 0x%08h", ahb_hreadyout,
                               ahb_hresp, ahb_hrdata));
      monitor_active = 0;
      monitor_error_first = 0;
    end else begin
      if (monitor_active) begin
        if (ahb_hrdata !== 32'd0 && !(monitor_read && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0))
          report_error($sformatf("hrdata 0x%08h outside the last cycle of a read's OKAY response", ahb_hrdata));
        if (monitor_error_first) begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
            report_error($sformatf("second cycle of an ERROR response has hreadyout %b, hresp %b", ahb_hreadyout,
                                   ahb_hresp));
          monitor_error_first = 0;
        end else if (ahb_hresp === 1'b1) begin
          if (ahb_hreadyout !== 1'b0)
            report_error("ERROR response without its first cycle (hresp high with hreadyout low)");
          else
            monitor_error_first = 1;
        end else if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) begin
          report_error("hreadyout unknown in a data phase");
        end
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0) begin
        report_error($sformatf("slave outside a data phase of its own: hreadyout %b, hresp %b, hrdata 0x%08h",
                               ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
      if (ahb_hready === 1'b1) begin
        monitor_active = ahb_hsel && ahb_htrans[1];
        monitor_read = !ahb_hwrite;
      end
    end
  end

  // lane drivers, acceptance, segment and ready checks
  int cycle = 0;
  int lane_mode [LANES];
  int lane_gap_percent [LANES];
  int lane_list [LANES][$];
  int lane_next [LANES];
  int lane_limit [LANES];
  bit lane_offer [LANES];
  int lane_last_accept [LANES];
  int lane_first_accept [LANES];
  int busy_bin [LANES];
  int seg_due [LANES][$];
  int seg_line [LANES][$];
  logic [55:0] seg_last [LANES];
  bit ready_seen [LANES];
  logic [31:0] segment_takes [LANES];
  int edges_out_of_reset = 0;
  bit compute_reset_fell = 0;
  int accepted_total = 0;
  int segments_total = 0;
  int hist_reads_total = 0;
  int progress_step = 1000;
  bit measure_enable = 0;
  longint measure_cycles = 0;
  longint measure_accepts = 0;

  // histogram tally: every update of each lane, with its candidate's acceptance time
  int update_bin [LANES][$];
  real update_time [LANES][$];
  int clear_low [LANES];
  int clear_high [LANES];

  initial begin
    for (int k = 0; k < LANES; k++) begin
      lane_mode[k] = MODE_STOP;
      lane_next[k] = 0;
      lane_limit[k] = 0;
      lane_offer[k] = 0;
      lane_last_accept[k] = -1000;
      lane_first_accept[k] = -1;
      seg_last[k] = '0;
      ready_seen[k] = 0;
      segment_takes[k] = '0;
      clear_low[k] = 0;
      clear_high[k] = 0;
      busy_bin[k] = 128;
    end
  end

  always @(negedge rst_n)
    compute_reset_fell = 1;

  // Mask windows. A lane with a plan sends its lines in segments: segment s after window s-1 has closed and
  // before window s opens. Inside a window it sends neutral lines, which leave no trace taken or discarded, and
  // the phase's probe if it has one.
  int neutral_list [LANES][$];
  bit plan_on [LANES];
  real window_start [$];
  real window_end [$];
  real line_taken [MAX_LINES];
  real clk_edge_time = 0.0;
  real clk_step = 8.3167;
  real hclk_step = 13.333;
  logic [3:0] mask_expected = '0;

  // Probes
  // A probe gives a segment and a histogram update if the block keeps it. Its update is counted only once its
  // segment slot has shown which outcome the block chose.
  int probe_line [LANES] = '{default: -1};
  real probe_target [LANES];
  real probe_reference [LANES];
  bit probe_judged [MAX_LINES];
  bit probe_kept [MAX_LINES];
  int probes_kept = 0;
  int probes_discarded = 0;

  function automatic void count_probe(int lane, int line);
    int position;
    position = update_time[lane].size();
    while (position > 0 && update_time[lane][position - 1] > line_taken[line])
      position--;
    update_bin[lane].insert(position, int'(exp_words[line][65:58]));
    update_time[lane].insert(position, line_taken[line]);
    if (position < clear_low[lane])
      clear_low[lane]++;
    if (position < clear_high[lane])
      clear_high[lane]++;
  endfunction

  // Judge a probe's segment slot: the model's segment with the probe kept, or none with it discarded. A wrong
  // segment is still counted as kept, so that the histogram checks after it stay on the block's outcome.
  function automatic void judge_probe(int lane, int line, logic valid, logic [55:0] seen);
    probe_judged[line] = 1;
    probe_kept[line] = valid === 1'b1;
    if (valid === 1'b1) begin
      probes_kept++;
      segments_total++;
      count_probe(lane, line);
    end else begin
      probes_discarded++;
    end
    if (valid === 1'b1 ? seen !== exp_words[line][55:0] : valid !== 1'b0 || seen !== seg_last[lane])
      report_error($sformatf("lane %0d: probe line %0d gives seg_valid %b, seg_data 0x%014h at cycle %0d, %s", lane,
                             line, valid, seen, cycle,
                             $sformatf("expected its segment 0x%014h or no segment", exp_words[line][55:0])));
  endfunction

  function automatic int line_segment(int line);
    return int'(cand_words[line][70:68]);
  endfunction

  function automatic bit segment_open(int segment, real take);
    if (segment > 0 && (window_end.size() < segment || take <= window_end[segment - 1] + WINDOW_MARGIN))
      return 0;
    if (window_start.size() > segment && take >= window_start[segment] - WINDOW_MARGIN)
      return 0;
    return 1;
  endfunction

  // Offer the lane's next line if its segment is open at the next edge, else a neutral line, else nothing
  function automatic bit plan_offer(int lane, real take);
    if (segment_open(line_segment(lane_list[lane][lane_next[lane]]), take))
      return 1;
    if (probe_line[lane] >= 0 && take >= probe_target[lane]) begin
      lane_list[lane].insert(lane_next[lane], probe_line[lane]);
      lane_limit[lane]++;
      probe_line[lane] = -1;
      return 1;
    end
    if (neutral_list[lane].size() == 0)
      return 0;
    lane_list[lane].insert(lane_next[lane], neutral_list[lane].pop_front());
    lane_limit[lane]++;
    return 1;
  endfunction

  function automatic void hist_forget(int lane);
    update_bin[lane].delete();
    update_time[lane].delete();
    clear_low[lane] = 0;
    clear_high[lane] = 0;
  endfunction

  always @(posedge clk) begin : lane_engine
    bit in_reset;
    bit steady;
    int accepts;
    in_reset = rst_n !== 1'b1 || compute_reset_fell;
    compute_reset_fell = 0;
    if (clk_edge_time > 0.0)
      clk_step = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
    if (in_reset)
      edges_out_of_reset = 0;
    else if (edges_out_of_reset < 1000)
      edges_out_of_reset++;
    accepts = 0;
    for (int k = 0; k < LANES; k++) begin
      logic [55:0] seen;
      bit taken;
      bit gives_segment;
      seen = seg_data[56*k +: 56];
      gives_segment = 0;
      taken = cand_valid[k] === 1'b1 && cand_ready[k] === 1'b1;

      // ready rules
      if (checks_on) begin
        if (in_reset || edges_out_of_reset <= 3) begin
          if (cand_ready[k] !== 1'b0)
            report_error($sformatf("lane %0d: cand_ready is %b at cycle %0d, in or just after a compute reset", k,
                                   cand_ready[k], cycle));
        end else if (ready_seen[k] && cand_ready[k] !== 1'b1) begin
          report_error($sformatf("lane %0d: cand_ready fell at cycle %0d with the lane configured", k, cycle));
        end
        if (cand_ready[k] === 1'b1)
          ready_seen[k] = 1;
        if (in_reset)
          ready_seen[k] = 0;
      end

      // segments
      if (checks_on && in_reset) begin
        if (seg_valid[k] !== 1'b0 || seen !== 56'd0)
          report_error($sformatf("lane %0d: seg_valid %b, seg_data 0x%014h in compute reset", k, seg_valid[k], seen));
        seg_due[k].delete();
        seg_line[k].delete();
        seg_last[k] = '0;
        hist_forget(k);
        lane_offer[k] = lane_offer[k] && lane_mode[k] != MODE_STOP;
      end else if (checks_on) begin
        if (seg_due[k].size() > 0 && seg_due[k][0] <= cycle) begin
          int line;
          line = seg_line[k][0];
          if (line_segment(line) == SEGMENT_PROBE) begin
            judge_probe(k, line, seg_valid[k], seen);
            seg_last[k] = seen;
          end else if (seg_valid[k] !== 1'b1) begin
            report_error($sformatf("lane %0d: no segment at cycle %0d for line %0d taken at cycle %0d (expected %014h)",
                                   k, cycle, line, seg_due[k][0] - LATENCY, exp_words[line][55:0]));
          end else begin
            if (seen !== exp_words[line][55:0])
              report_error($sformatf("lane %0d: segment 0x%014h at cycle %0d, expected 0x%014h (line %0d)", k, seen,
                                     cycle, exp_words[line][55:0], line));
            seg_last[k] = seen;
            segments_total++;
          end
          void'(seg_due[k].pop_front());
          void'(seg_line[k].pop_front());
        end else if (seg_valid[k] !== 1'b0) begin
          report_error($sformatf("lane %0d: unexpected segment 0x%014h at cycle %0d (seg_valid %b)", k, seen, cycle,
                                 seg_valid[k]));
          seg_last[k] = seen;
        end else if (seen !== seg_last[k]) begin
          report_error($sformatf("lane %0d: seg_data changed to 0x%014h at cycle %0d without seg_valid", k, seen,
                                 cycle));
          seg_last[k] = seen;
        end
      end

      // acceptance
      if (taken) begin
        if (lane_next[k] >= lane_list[k].size()) begin
          report_error($sformatf("lane %0d: a candidate was taken at cycle %0d that the bench did not offer", k,
                                 cycle));
        end else begin
          int line;
          line = lane_list[k][lane_next[k]];
          line_taken[line] = $realtime;
          lane_next[k]++;
          if (lane_first_accept[k] < 0)
            lane_first_accept[k] = cycle;
          lane_last_accept[k] = cycle;
          accepts++;
          accepted_total++;
          if (lane_mode[k] == MODE_MIXED && lane_next[k] % 32 == 0)
            lane_gap_percent[k] = random_below(3) == 0 ? 0 : 10 * random_below(7);
          if (exp_words[line][56]) begin
            seg_due[k].push_back(cycle + LATENCY);
            seg_line[k].push_back(line);
            gives_segment = 1;
          end
          if (exp_words[line][57] && line_segment(line) != SEGMENT_PROBE) begin
            update_bin[k].push_back(int'(exp_words[line][65:58]));
            update_time[k].push_back($realtime);
          end
          if (accepted_total % progress_step == 0)
            $display("run %s: %0d/%0d candidates, %0d segments, %0d histogram reads, cycle %0d", test_name,
                     accepted_total, line_count, segments_total, hist_reads_total, cycle);
        end
      end

      // bit i: the candidate taken i edges ago gives a segment, and so a histogram update
      segment_takes[k] = {segment_takes[k][30:0], gives_segment && !in_reset};

      // next offer
      if (lane_mode[k] != MODE_STOP && lane_next[k] < lane_limit[k]) begin
        if (!lane_offer[k] || taken) begin
          lane_offer[k] = lane_mode[k] == MODE_FULL || random_below(100) >= lane_gap_percent[k];
          if (lane_offer[k] && plan_on[k])
            lane_offer[k] = plan_offer(k, $realtime + clk_step);
        end
      end else begin
        lane_offer[k] = 0;
      end
      cand_valid[k] <= lane_offer[k];
      if (lane_offer[k])
        cand_data[64*k +: 64] <= cand_words[lane_list[k][lane_next[k]]][63:0];
      else
        cand_data[64*k +: 64] <= {random32(), random32()};
    end

    // throughput window: every lane at full rate, away from its first and last candidates
    if (measure_enable) begin
      steady = 1;
      for (int k = 0; k < LANES; k++)
        if (lane_mode[k] != MODE_FULL || lane_next[k] < STEADY_MARGIN || lane_limit[k] - lane_next[k] < STEADY_MARGIN)
          steady = 0;
      if (steady) begin
        measure_cycles++;
        measure_accepts += accepts;
      end
    end
    cycle <= cycle + 1;
  end

  // test steps, kept in a class so that the simulator compiles each once
  class steps;

    static task automatic load_case(input string name);
      string folder;
      folder = {case_folder, "/", name, "/"};
      case_name = name;
      foreach (meta_words[i])
        meta_words[i] = 'x;
      if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "cfg.hex"})
          || !file_exists({folder, "cand.hex"}) || !file_exists({folder, "exp.hex"}))
        fatal($sformatf("case %s is missing from %s", name, case_folder));
      $readmemh({folder, "meta.hex"}, meta_words);
      if ($isunknown(meta_words[0]) || $isunknown(meta_words[1]))
        fatal($sformatf("case %s: meta.hex has no phase and line counts", name));
      phase_count = int'(meta_words[0]);
      line_count = int'(meta_words[1]);
      if (phase_count < 1 || phase_count > MAX_PHASES || line_count > MAX_LINES)
        fatal($sformatf("case %s: %0d phases and %0d lines exceed the bench's %0d and %0d", name, phase_count,
                        line_count, MAX_PHASES, MAX_LINES));
      $readmemh({folder, "cfg.hex"}, cfg_words);
      if (line_count > 0) begin
        $readmemh({folder, "cand.hex"}, cand_words);
        $readmemh({folder, "exp.hex"}, exp_words);
      end

      // check the files and find each phase's lines
      for (int p = 0; p < 4 * phase_count; p++)
        if ($isunknown(cfg_words[p]))
          fatal($sformatf("case %s: cfg.hex line %0d is missing", name, p));
      for (int k = 0; k < LANES; k++)
        if (cfg_words[k][57] !== 1'b1)
          fatal($sformatf("case %s: phase 0 of lane %0d does not load T", name, k));
      for (int p = 0; p <= phase_count; p++)
        phase_start[p] = line_count;
      for (int i = line_count - 1; i >= 0; i--) begin
        int phase;
        if ($isunknown(cand_words[i]) || $isunknown(exp_words[i]))
          fatal($sformatf("case %s: line %0d of cand.hex or exp.hex is missing", name, i));
        phase = int'(cand_words[i][79:72]);
        if (phase >= phase_count || cand_words[i][67:64] >= LANES || exp_words[i][71:66] != 0)
          fatal($sformatf("case %s: line %0d names phase %0d, lane %0d", name, i, phase, cand_words[i][67:64]));
        if (i < line_count - 1 && phase > int'(cand_words[i + 1][79:72]))
          fatal($sformatf("case %s: line %0d is out of phase order", name, i));
        phase_start[phase] = i;
      end
      for (int p = phase_count - 1; p >= 0; p--)
        if (phase_start[p] > phase_start[p + 1])
          phase_start[p] = phase_start[p + 1];
      deadline = $realtime + (2.0 * line_count + 150000.0) * clk_period;
      progress_step = line_count >= 8000 ? (line_count / 8 + 249) / 250 * 250 : 1000;
      $display("run %s: case %s, %0d phases, %0d candidates", test_name, name, phase_count, line_count);
    endtask

    static task automatic ahb_submit(output int id, input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                                     input logic [2:0] size, input logic [1:0] trans, input bit sel);
      int slot;
      id = txn_count;
      slot = id % SLOTS;
      txn_write[slot] = write;
      txn_addr[slot] = addr;
      txn_size[slot] = size;
      txn_trans[slot] = trans;
      txn_sel[slot] = sel;
      txn_wdata[slot] = wdata;
      txn_started[slot] = 0;
      txn_done[slot] = 0;
      txn_dropped[slot] = 0;
      txn_resp[slot] = 1'bx;
      txn_rdata[slot] = 'x;
      txn_waits[slot] = 0;
      txn_count++;
    endtask

    static task automatic ahb_wait(input int id);
      while (!txn_done[id % SLOTS] && !txn_dropped[id % SLOTS])
        @(txn_event);
    endtask

    // register access
    static task automatic ahb_transfer(output int id, input bit write, input logic [12:0] addr,
                                       input logic [31:0] wdata, input logic [2:0] size, input logic [1:0] trans,
                                       input bit sel);
      ahb_submit(id, write, addr, wdata, size, trans, sel);
      ahb_wait(id);
    endtask

    static task automatic reg_read(input logic [12:0] addr, output logic [31:0] data);
      int id;
      int slot;
      ahb_transfer(id, 1'b0, addr, 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      slot = id % SLOTS;
      data = txn_rdata[slot];
      if (txn_dropped[slot])
        report_error($sformatf("read of 0x%04h was dropped", addr));
      else if (txn_resp[slot] !== 1'b0)
        report_error($sformatf("read of 0x%04h: ERROR response", addr));
    endtask

    static task automatic reg_expect(input logic [12:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== expected)
        report_error($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    endtask

    static task automatic reg_write(input logic [12:0] addr, input logic [31:0] data);
      int id;
      ahb_transfer(id, 1'b1, addr, data, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      if (txn_resp[id % SLOTS] !== 1'b0)
        report_error($sformatf("write of 0x%08h to 0x%04h: %s", data, addr,
                               txn_dropped[id % SLOTS] ? string'("dropped") : string'("ERROR response")));
    endtask

    static task automatic expect_error(input bit write, input logic [12:0] addr, input logic [2:0] size,
                                       input string what);
      int id;
      ahb_transfer(id, write, addr, random32(), size, TRANS_NONSEQ, 1'b1);
      if (txn_resp[id % SLOTS] !== 1'b1)
        report_error($sformatf("%s: %s of 0x%04h with size %0d answered OKAY, expected ERROR", what,
                               write ? string'("write") : string'("read"), addr, size));
    endtask

    static task automatic wait_ids(input int first, input int last);
      for (int id = first; id <= last; id++)
        ahb_wait(id);
    endtask

    static task automatic wait_status(input int lane, input logic [31:0] mask, input logic [31:0] value,
                                      input string what);
      logic [31:0] status;
      real start;
      start = $realtime;
      forever begin
        reg_read(lane_reg(lane, REG_STATUS), status);
        if ((status & mask) === value)
          break;
        if ($realtime - start > 400 * hclk_period) begin
          report_error($sformatf("lane %0d: STATUS stays 0x%08h, waiting for %s", lane, status, what));
          break;
        end
      end
    endtask

    // lane control
    static task automatic start_phase(input int phase, input int mode, input int gap_percent);
      int counts [256];
      for (int k = 0; k < LANES; k++) begin
        lane_mode[k] = MODE_STOP;
        lane_list[k].delete();
        neutral_list[k].delete();
        plan_on[k] = 0;
        probe_line[k] = -1;
        probe_target[k] = 1.0e15;
      end
      window_start.delete();
      window_end.delete();
      for (int i = phase_start[phase]; i < phase_start[phase + 1]; i++) begin
        int lane;
        lane = int'(cand_words[i][67:64]);
        if (line_segment(i) == SEGMENT_NEUTRAL) begin
          neutral_list[lane].push_back(i);
        end else if (line_segment(i) == SEGMENT_PROBE) begin
          if (probe_line[lane] >= 0)
            fatal($sformatf("case %s: phase %0d has two probes on lane %0d", case_name, phase, lane));
          probe_line[lane] = i;
          probe_judged[i] = 0;
        end else
          lane_list[lane].push_back(i);
        plan_on[lane] |= line_segment(i) != 0;
      end
      for (int k = 0; k < LANES; k++) begin
        int best;
        foreach (counts[b])
          counts[b] = 0;
        for (int j = 0; j < lane_list[k].size(); j++)
          if (exp_words[lane_list[k][j]][57])
            counts[int'(exp_words[lane_list[k][j]][65:58])]++;
        best = 0;
        foreach (counts[b])
          if (counts[b] > counts[best])
            best = b;
        busy_bin[k] = best;
        lane_next[k] = 0;
        lane_limit[k] = lane_list[k].size();
        lane_gap_percent[k] = gap_percent;
        lane_first_accept[k] = -1;
        lane_mode[k] = mode;
      end
    endtask

    static function automatic bit lanes_sent();
      for (int k = 0; k < LANES; k++)
        if (lane_mode[k] != MODE_STOP && lane_next[k] < lane_limit[k])
          return 0;
      return 1;
    endfunction

    static function automatic bit phase_has_candidates(int phase);
      return phase_start[phase + 1] > phase_start[phase];
    endfunction

    static task automatic wait_accepted(input int lane, input int count);
      int start;
      start = cycle;
      while (lane_next[lane] < count) begin
        if (cycle - start > 8 * count + 5000)
          fatal($sformatf("lane %0d takes no candidates (%0d of %0d taken)", lane, lane_next[lane], count));
        @(posedge clk);
      end
    endtask

    static task automatic wait_lanes_idle();
      int start;
      int longest;
      start = cycle;
      longest = 0;
      for (int k = 0; k < LANES; k++)
        if (lane_limit[k] - lane_next[k] > longest)
          longest = lane_limit[k] - lane_next[k];
      forever begin
        bit idle;
        idle = 1;
        for (int k = 0; k < LANES; k++) begin
          if (lane_mode[k] != MODE_STOP && lane_next[k] < lane_limit[k])
            idle = 0;
          if (cycle < lane_last_accept[k] + IDLE_CYCLES || seg_due[k].size() != 0)
            idle = 0;
        end
        if (idle)
          break;
        if (cycle - start > 8 * longest + 5000) begin
          for (int k = 0; k < LANES; k++)
            if (lane_next[k] < lane_limit[k] && lane_mode[k] != MODE_STOP)
              report_error($sformatf("lane %0d: %0d of %0d candidates taken, cand_ready %b", k, lane_next[k],
                                     lane_limit[k], cand_ready[k]));
          fatal("lanes do not drain");
        end
        @(posedge clk);
      end
      for (int k = 0; k < LANES; k++)
        lane_mode[k] = MODE_STOP;
    endtask

    // Wait for a clock edge at which the lane's candidates taken 14 to 19 edges before have all given segments,
    // so that the tile's last stages hold a segment and a histogram update.
    static task automatic wait_segment_flow(input int lane);
      int start;
      start = cycle;
      do begin
        if (cycle - start > 4000)
          fatal($sformatf("lane %0d: no six segments in a row at full rate", lane));
        @(posedge clk);
        #(0.5);
      end while ((segment_takes[lane] & 32'h000F_C000) != 32'h000F_C000);
    endtask

    // histogram checks
    static function automatic int updates_until(int lane, real moment);
      int low;
      int high;
      low = 0;
      high = update_time[lane].size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (update_time[lane][middle] <= moment)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    static function automatic longint bin_count(int lane, int bin, int updates);
      longint count;
      count = 0;
      for (int i = 0; i < updates; i++)
        if (update_bin[lane][i] == bin)
          count++;
      return count;
    endfunction

    // A read's point lies after every update taken 32 cycles before its address phase and before every update
    // taken after its response, and the last clear's point likewise, so the count is bounded from both sides.
    static function automatic void check_hist_value(int lane, int bin, logic [31:0] value, real taken, real ended,
                                                    string what);
      int read_low;
      int read_high;
      int clear_early;
      int clear_late;
      longint least;
      longint most;
      read_low = updates_until(lane, taken - READ_WINDOW_CYCLES * clk_period);
      read_high = updates_until(lane, ended);
      clear_early = clear_low[lane] < read_high ? clear_low[lane] : read_high;
      clear_late = clear_high[lane] < read_low ? clear_high[lane] : read_low;
      least = bin_count(lane, bin, read_low) - bin_count(lane, bin, clear_late);
      most = bin_count(lane, bin, read_high) - bin_count(lane, bin, clear_early);
      if ($isunknown(value) || longint'(value) < least || longint'(value) > most)
        report_error($sformatf("%s: HIST[%0d] of lane %0d reads %0d, expected %0d to %0d", what, bin, lane, value,
                               least, most));
    endfunction

    static task automatic hist_check(input int id, input int lane, input int bin, input string what);
      int slot;
      slot = id % SLOTS;
      if (txn_dropped[slot])
        return;
      hist_reads_total++;
      if (txn_resp[slot] !== 1'b0)
        report_error($sformatf("%s: HIST[%0d] of lane %0d answered ERROR", what, bin, lane));
      else
        check_hist_value(lane, bin, txn_rdata[slot], txn_taken[slot], txn_ended[slot], what);
      if (txn_ended[slot] - txn_taken[slot] > READ_LIMIT_CYCLES * clk_period + SYNC_ALLOWANCE_HCLK * hclk_period)
        report_error($sformatf("%s: HIST[%0d] of lane %0d took %0.1f ns", what, bin, lane,
                               txn_ended[slot] - txn_taken[slot]));
    endtask

    static task automatic hist_read(input int lane, input int bin, input string what);
      int id;
      ahb_transfer(id, 1'b0, hist_reg(lane, bin), 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      hist_check(id, lane, bin, what);
    endtask

    static function automatic void record_clear(int lane, int id);
      clear_low[lane] = updates_until(lane, txn_taken[id % SLOTS] - READ_WINDOW_CYCLES * clk_period);
      clear_high[lane] = updates_until(lane, txn_ended[id % SLOTS]);
    endfunction

    static task automatic control_write(input int lane, input logic [31:0] value);
      int id;
      int slot;
      ahb_transfer(id, 1'b1, lane_reg(lane, REG_CONTROL), value, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      slot = id % SLOTS;
      if (txn_resp[slot] !== 1'b0)
        report_error($sformatf("CONTROL write 0x%0h of lane %0d: %s", value, lane,
                               txn_dropped[slot] ? string'("dropped") : string'("ERROR response")));
      if (value == APPLY || value == (APPLY | LOAD_T))
        apply_waits = txn_waits[slot] > apply_waits ? txn_waits[slot] : apply_waits;
      if (value & CLEAR)
        record_clear(lane, id);
    endtask

    // A quiet bin was updated since the last clear but not lately, so that its read needs the memory's read
    // port and displaces whatever update wants it.
    static function automatic int quiet_bin(int lane);
      int count;
      count = update_bin[lane].size();
      for (int attempt = 0; attempt < 8 && count - 64 > clear_high[lane]; attempt++) begin
        int bin;
        bit recent;
        bin = update_bin[lane][clear_high[lane] + random_below(count - 64 - clear_high[lane])];
        recent = 0;
        for (int i = count - 64; i < count; i++)
          recent |= update_bin[lane][i] == bin;
        if (!recent)
          return bin;
      end
      return random_below(256);
    endfunction

    static function automatic int pick_bin(int lane, int style);
      if (style == PICK_MIXED)
        style = random_below(4);
      if (style == PICK_BUSY)
        return busy_bin[lane];
      if (style == PICK_RECENT && update_bin[lane].size() > 0)
        return update_bin[lane][update_bin[lane].size() - 1];
      if (style == PICK_QUIET)
        return quiet_bin(lane);
      return random_below(256);
    endfunction

    // read while the lanes run, with an optional clear after a number of reads
    static task automatic reads_during_traffic(input int style, input int clear_lane, input int clear_after,
                                               input int most_gap);
      int reads;
      reads = 0;
      while (!lanes_sent()) begin
        int lane;
        lane = random_below(LANES);
        hist_read(lane, pick_bin(lane, style), "read in traffic");
        reads++;
        if (reads == clear_after) begin
          int read_id;
          int clear_id;
          int bin;
          // issue the clear in the data phase of a read of the same lane
          bin = pick_bin(clear_lane, PICK_BUSY);
          ahb_submit(read_id, 1'b0, hist_reg(clear_lane, bin), 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
          ahb_submit(clear_id, 1'b1, lane_reg(clear_lane, REG_CONTROL), CLEAR, SIZE_WORD, TRANS_NONSEQ, 1'b1);
          ahb_wait(read_id);
          hist_check(read_id, clear_lane, bin, "read before a clear");
          ahb_wait(clear_id);
          if (txn_resp[clear_id % SLOTS] !== 1'b0)
            report_error($sformatf("CLEAR of lane %0d answered ERROR", clear_lane));
          record_clear(clear_lane, clear_id);
          $display("run %s: CLEAR of lane %0d at cycle %0d", test_name, clear_lane, cycle);
        end
        if (most_gap > 0)
          repeat (random_below(most_gap + 1)) @(posedge hclk);
      end
    endtask

    // read exactly with the lanes idle
    static task automatic check_hist_idle(input bit every_bin);
      repeat (READ_WINDOW_CYCLES + 8) @(posedge clk);
      for (int k = 0; k < LANES; k++) begin
        int counts [256];
        int wanted [$];
        foreach (counts[b])
          counts[b] = 0;
        for (int i = clear_low[k]; i < update_bin[k].size(); i++)
          counts[update_bin[k][i]]++;
        foreach (counts[b])
          if (every_bin || counts[b] != 0)
            wanted.push_back(b);
        if (!every_bin)
          repeat (4)
            wanted.push_back(random_below(256));
        // read in random order, so that neighbouring reads seldom share a count
        for (int j = wanted.size() - 1; j > 0; j--) begin
          int other;
          int held;
          other = random_below(j + 1);
          held = wanted[j];
          wanted[j] = wanted[other];
          wanted[other] = held;
        end
        while (wanted.size() > 0) begin
          int first;
          int ids [$];
          first = txn_count;
          for (int j = 0; j < 8 && wanted.size() > 0; j++) begin
            int id;
            ahb_submit(id, 1'b0, hist_reg(k, wanted[0]), 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
            ids.push_back(wanted.pop_front());
          end
          foreach (ids[j]) begin
            int slot;
            ahb_wait(first + j);
            slot = (first + j) % SLOTS;
            hist_reads_total++;
            if (txn_resp[slot] !== 1'b0)
              report_error($sformatf("idle read of HIST[%0d] of lane %0d answered ERROR", ids[j], k));
            else
              check_hist_value(k, ids[j], txn_rdata[slot], txn_taken[slot], txn_ended[slot], "idle read");
          end
        end
      end
      $display("run %s: histograms checked with the lanes idle, %0d reads so far", test_name, hist_reads_total);
    endtask

    // configuration
    static task automatic write_staging(input int lane, input int phase);
      int first;
      int id;
      first = txn_count;
      for (int f = 0; f < 6; f++)
        ahb_submit(id, 1'b1, field_reg(lane, f), cfg_field(phase, lane, f), SIZE_WORD, TRANS_NONSEQ, 1'b1);
      wait_ids(first, id);
      for (int i = first; i <= id; i++)
        if (txn_resp[i % SLOTS] !== 1'b0)
          report_error($sformatf("staging write to 0x%04h failed", txn_addr[i % SLOTS]));
    endtask

    static task automatic check_fields(input int lane, input bit active, input int phase, input bit defaults,
                                       input string what);
      int first;
      int id;
      first = txn_count;
      for (int f = 0; f < 6; f++)
        ahb_submit(id, 1'b0, active ? active_reg(lane, f) : field_reg(lane, f), 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      wait_ids(first, id);
      for (int f = 0; f < 6; f++) begin
        int slot;
        logic [31:0] expected;
        slot = (first + f) % SLOTS;
        expected = defaults ? field_default(f) : cfg_field(phase, lane, f);
        if (txn_resp[slot] !== 1'b0 || txn_rdata[slot] !== expected)
          report_error($sformatf("%s: %s%s of lane %0d reads 0x%08h (resp %b), expected 0x%08h", what,
                                 active ? string'("ACTIVE_") : string'(""), field_name(f), lane, txn_rdata[slot],
                                 txn_resp[slot], expected));
      end
    endtask

    static task automatic configure_lanes(input int phase, input logic [31:0] extra);
      for (int k = 0; k < LANES; k++) begin
        write_staging(k, phase);
        control_write(k, APPLY | (cfg_load_t(phase, k) ? LOAD_T : 32'd0) | extra);
      end
      if (phase_has_candidates(phase))
        for (int k = 0; k < LANES; k++)
          wait_status(k, BUSY, 32'd0, "the transfer to land");
      for (int k = 0; k < LANES; k++)
        check_fields(k, 1'b1, phase, 1'b0, "after APPLY");
    endtask

    // resets
    static task automatic release_fabric_reset();
      fabric_release = 1;
      while (hresetn !== 1'b1)
        @(posedge hclk);
    endtask

    // Release rst_n once for three clk cycles and assert it again, so that the synchronized compute reset has
    // risen and now falls. A simulator resets a flop whose clock is gated off only on that edge, and the
    // synchronizer can start low.
    static task automatic bring_up();
      #1;
      rst_n = 1'b0;
      hresetn <= 1'b0;
      repeat (4) @(posedge hclk);
      rst_n = 1'b1;
      repeat (3) @(posedge clk);
      #1;
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      checks_on = 1;
      release_fabric_reset();
      #(random_below(1000) * clk_period / 1000.0);
      rst_n = 1'b1;
      for (int k = 0; k < LANES; k++)
        wait_status(k, CONFIGURED | BUSY | IN_RESET, CONFIGURED, "the pull after reset");
      $display("run %s: out of reset at cycle %0d, every lane configured", test_name, cycle);
    endtask

    // generic phase sequence
    static task automatic run_phases(input int first_phase, input int mode_pattern, input int gap_percent,
                                     input int style, input int most_gap);
      for (int p = first_phase; p < phase_count && !finished; p++) begin
        int mode;
        wait_lanes_idle();
        configure_lanes(p, 32'd0);
        case (mode_pattern)
          0: mode = MODE_FULL;
          1: mode = MODE_GAPS;
          2: mode = p % 2 == 0 ? MODE_FULL : MODE_GAPS;
          default: mode = p == 0 ? MODE_FULL : MODE_GAPS;
        endcase
        $display("run %s: phase %0d, %0d candidates, %s", test_name, p, phase_start[p + 1] - phase_start[p],
                 mode == MODE_FULL ? string'("back-to-back") : string'("with random gaps"));
        start_phase(p, mode, gap_percent);
        reads_during_traffic(style, 0, -1, most_gap);
        wait_lanes_idle();
      end
    endtask

    // Rerun a phase after a compute reset. The pull carries the staging registers with the load flag, which is
    // how the phase began, so the vectors hold again.
    static task automatic rerun_after_reset(input int phase, input int mode, input int style, input int most_gap);
      for (int k = 0; k < LANES; k++)
        if (!cfg_load_t(phase, k))
          fatal($sformatf("phase %0d of case %s does not load T and cannot follow a compute reset", phase, case_name));
      wait_lanes_idle();
      rst_n = 1'b0;
      repeat (2 + random_below(6)) @(posedge clk);
      #(random_below(1000) * clk_period / 1000.0);
      rst_n = 1'b1;
      pulled_config(phase);
      $display("run %s: phase %0d again after a compute reset, %s", test_name, phase,
               mode == MODE_FULL ? string'("back-to-back") : string'("with random gaps"));
      start_phase(phase, mode, 20);
      reads_during_traffic(style, 0, -1, most_gap);
      wait_lanes_idle();
    endtask

    static task automatic pulled_config(input int phase);
      for (int k = 0; k < LANES; k++)
        wait_status(k, CONFIGURED | BUSY | IN_RESET, CONFIGURED, "the pull after a compute reset");
      for (int k = 0; k < LANES; k++)
        check_fields(k, 1'b1, phase, 1'b0, "after the pull");
    endtask

    static function automatic void print_cycles();
      $display("FIGURE cycles %0d", cycle);
    endfunction

    // runs
    static task automatic run_workload();
      real rate;
      load_case("workload");
      bring_up();
      for (int p = 0; p < phase_count && !finished; p++) begin
        wait_lanes_idle();
        configure_lanes(p, 32'd0);
        start_phase(p, MODE_FULL, 0);
        measure_enable = 1;
        reads_during_traffic(PICK_MIXED, 1, p == 0 ? 6 : -1, 3);
        wait_lanes_idle();
        measure_enable = 0;
      end
      check_hist_idle(1'b0);
      if (measure_cycles == 0) begin
        report_error("no steady-state window: the lanes never ran at full rate together");
      end else begin
        rate = real'(measure_accepts) / real'(measure_cycles);
        $display("run %s: %0d candidates in %0d steady cycles", test_name, measure_accepts, measure_cycles);
        $display("FIGURE candidates_per_cycle %0.4f", rate);
        if (measure_accepts < 4 * measure_cycles)
          report_error($sformatf("throughput %0.4f candidates per cycle, below 4.0", rate));
      end
    endtask

    static task automatic run_gaps();
      load_case("gaps");
      bring_up();
      run_phases(0, 3, 50, PICK_MIXED, 6);
      check_hist_idle(1'b0);
    endtask

    static task automatic run_same_bin();
      load_case("same_bin");
      bring_up();
      run_phases(0, 0, 0, PICK_BUSY, 0);
      check_hist_idle(1'b0);
      rerun_after_reset(0, MODE_MIXED, PICK_BUSY, 0);
      check_hist_idle(1'b0);
    endtask

    static task automatic run_distinct_bins();
      load_case("distinct_bins");
      bring_up();
      run_phases(0, 0, 0, PICK_RECENT, 0);
      check_hist_idle(1'b0);

      // read bins that the stream is not updating, so that each read displaces an update
      rerun_after_reset(0, MODE_FULL, PICK_RANDOM, 0);
      check_hist_idle(1'b0);
      rerun_after_reset(0, MODE_MIXED, PICK_MIXED, 0);
      check_hist_idle(1'b1);
    endtask

    static task automatic run_corners();
      load_case("corners");
      bring_up();
      run_phases(0, 2, 40, PICK_QUIET, 4);
      check_hist_idle(1'b1);
    endtask

    static task automatic run_load_t();
      load_case("load_t");
      bring_up();
      for (int p = 0; p < phase_count && !finished; p++) begin
        int accepted;
        accepted = 0;
        for (int i = phase_start[p]; i < phase_start[p + 1]; i++)
          accepted += exp_words[i][56];
        $display("run %s: phase %0d loads T %s, %0d of %0d candidates give segments", test_name, p,
                 cfg_load_t(p, 0) ? string'("yes") : string'("no"), accepted, phase_start[p + 1] - phase_start[p]);
      end
      run_phases(0, 2, 25, PICK_MIXED, 4);
      check_hist_idle(1'b0);
    endtask

    // back-to-back applies, staging writes while busy, a fabric reset in a transfer, CLEAR and LOAD_T alone
    static task automatic run_applies();
      load_case("applies");
      bring_up();
      for (int p = 0; p < phase_count && !finished; p++) begin
        int variant;
        int first;
        int id;
        logic [31:0] control;
        wait_lanes_idle();
        variant = p % 4;
        case (variant)
          0: begin
            // the second APPLY must wait with hreadyout low until the first has landed
            for (int k = 0; k < LANES; k++) begin
              write_staging(k, p);
              control = APPLY | (cfg_load_t(p, k) ? LOAD_T : 32'd0);
              first = txn_count;
              ahb_submit(id, 1'b1, lane_reg(k, REG_CONTROL), control, SIZE_WORD, TRANS_NONSEQ, 1'b1);
              ahb_submit(id, 1'b1, lane_reg(k, REG_CONTROL), control, SIZE_WORD, TRANS_NONSEQ, 1'b1);
              ahb_submit(id, 1'b0, lane_reg(k, REG_STATUS), 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
              wait_ids(first, id);
              if (txn_resp[first % SLOTS] !== 1'b0 || txn_resp[(first + 1) % SLOTS] !== 1'b0)
                report_error($sformatf("lane %0d: back-to-back APPLY answered ERROR", k));
              if (txn_waits[(first + 1) % SLOTS] == 0)
                report_error($sformatf("lane %0d: second APPLY completed without a wait state while the first was busy",
                                     k));
              if ((txn_rdata[id % SLOTS] & (BUSY | CONFIGURED)) !== (BUSY | CONFIGURED))
                report_error($sformatf("lane %0d: STATUS 0x%08h just after an APPLY, expected BUSY and CONFIGURED", k,
                                       txn_rdata[id % SLOTS]));
              $display("run %s: lane %0d second APPLY waited %0d hclk cycles", test_name, k,
                       txn_waits[(first + 1) % SLOTS]);
            end
            for (int k = 0; k < LANES; k++)
              wait_status(k, BUSY, 32'd0, "the transfer to land");
            for (int k = 0; k < LANES; k++)
              check_fields(k, 1'b1, p, 1'b0, "after back-to-back APPLY");
          end
          1: begin
            // staging writes during the transfer change the staging registers only
            for (int k = 0; k < LANES; k++) begin
              logic [31:0] scribble [6];
              write_staging(k, p);
              first = txn_count;
              ahb_submit(id, 1'b1, lane_reg(k, REG_CONTROL), APPLY | (cfg_load_t(p, k) ? LOAD_T : 32'd0), SIZE_WORD,
                         TRANS_NONSEQ, 1'b1);
              for (int f = 0; f < 6; f++) begin
                scribble[f] = random32();
                ahb_submit(id, 1'b1, field_reg(k, f), scribble[f], SIZE_WORD, TRANS_NONSEQ, 1'b1);
              end
              ahb_submit(id, 1'b0, lane_reg(k, REG_STATUS), 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
              wait_ids(first, id);
              if ((txn_rdata[id % SLOTS] & BUSY) !== BUSY)
                $display("run %s: lane %0d transfer landed before the staging writes ended", test_name, k);
              for (int f = 0; f < 6; f++)
                reg_expect(field_reg(k, f), scribble[f] & field_mask(f),
                           $sformatf("staging %s written during a transfer", field_name(f)));
              check_fields(k, 1'b1, p, 1'b0, "during a transfer");
            end
            for (int k = 0; k < LANES; k++)
              wait_status(k, BUSY, 32'd0, "the transfer to land");
            for (int k = 0; k < LANES; k++)
              check_fields(k, 1'b1, p, 1'b0, "after staging writes during a transfer");
          end
          2: begin
            // a fabric reset while the transfers cross
            for (int k = 0; k < LANES; k++)
              write_staging(k, p);
            first = txn_count;
            for (int k = 0; k < LANES; k++)
              ahb_submit(id, 1'b1, lane_reg(k, REG_CONTROL), APPLY | (cfg_load_t(p, k) ? LOAD_T : 32'd0), SIZE_WORD,
                         TRANS_NONSEQ, 1'b1);
            ahb_submit(id, 1'b0, lane_reg(LANES - 1, REG_STATUS), 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
            wait_ids(first, id);
            if ((txn_rdata[id % SLOTS] & BUSY) !== BUSY)
              report_error($sformatf("lane %0d: STATUS 0x%08h right after its APPLY, expected BUSY", LANES - 1,
                                     txn_rdata[id % SLOTS]));
            #(1.0 + random_below(1000) * hclk_period / 2000.0);
            hresetn <= 1'b0;
            repeat (2 + random_below(3)) @(posedge hclk);
            release_fabric_reset();
            $display("run %s: fabric reset during the transfers of phase %0d", test_name, p);
            for (int k = 0; k < LANES; k++) begin
              check_fields(k, 1'b0, p, 1'b1, "staging after a fabric reset");
              check_fields(k, 1'b1, p, 1'b0, "after a fabric reset during a transfer");
              wait_status(k, BUSY | CONFIGURED, CONFIGURED, "the transfer to land after a fabric reset");
            end
          end
          default: begin
            // APPLY and CLEAR together, then LOAD_T alone in the middle of the phase
            for (int k = 0; k < LANES; k++) begin
              write_staging(k, p);
              control_write(k, APPLY | CLEAR | (cfg_load_t(p, k) ? LOAD_T : 32'd0));
            end
            for (int k = 0; k < LANES; k++)
              wait_status(k, BUSY, 32'd0, "the transfer to land");
            for (int k = 0; k < LANES; k++)
              check_fields(k, 1'b1, p, 1'b0, "after APPLY with CLEAR");
          end
        endcase
        start_phase(p, p % 2 == 0 ? MODE_FULL : MODE_GAPS, 40);
        if (variant == 3) begin
          for (int k = 0; k < LANES; k++)
            lane_limit[k] = lane_list[k].size() / 2;
          reads_during_traffic(PICK_MIXED, 0, -1, 4);
          wait_lanes_idle();
          for (int k = 0; k < LANES; k++) begin
            control_write(k, LOAD_T);
            reg_expect(lane_reg(k, REG_STATUS), CONFIGURED, "STATUS after LOAD_T without APPLY");
          end
          check_hist_idle(1'b0);
          for (int k = 0; k < LANES; k++) begin
            lane_limit[k] = lane_list[k].size();
            lane_mode[k] = p % 2 == 0 ? MODE_FULL : MODE_GAPS;
          end
        end
        reads_during_traffic(PICK_MIXED, 0, -1, 4);
        wait_lanes_idle();
      end
      check_hist_idle(1'b0);
    endtask

    static task automatic run_compute_reset();
      int id;
      int first;
      real width;
      int apply_id;
      int slot;
      int release_cycle;
      real release_time;
      load_case("resets");
      if (phase_count < 2)
        fatal("case resets needs a phase for the configuration pulled after the reset");
      bring_up();
      configure_lanes(0, 32'd0);
      start_phase(0, MODE_FULL, 0);
      wait_accepted(2, lane_limit[2] / 3);

      // a histogram read waiting for its count when rst_n falls
      ahb_submit(id, 1'b0, hist_reg(2, busy_bin[2]), 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      slot = id % SLOTS;
      while (!txn_started[slot])
        @(txn_event);
      #(0.5 + random_below(1000) * (hclk_period - 1.0) / 1000.0);
      rst_n = 1'b0;
      $display("run %s: rst_n low at cycle %0d, %0.1f ns into a histogram read", test_name, cycle,
               $realtime - txn_taken[slot]);
      ahb_wait(id);
      if (txn_resp[slot] !== 1'b1)
        report_error($sformatf("histogram read waiting at a compute reset answered OKAY with %0d, expected ERROR",
                               txn_rdata[slot]));
      for (int k = 0; k < LANES; k++)
        lane_mode[k] = MODE_STOP;

      // accesses while the compute side is in reset
      wait_status(0, IN_RESET, IN_RESET, "IN_RESET");
      repeat (4) @(posedge hclk);
      for (int k = 0; k < LANES; k++)
        reg_expect(lane_reg(k, REG_STATUS), IN_RESET, "STATUS in compute reset");
      expect_error(1'b0, hist_reg(1, busy_bin[1]), SIZE_WORD, "histogram read in compute reset");
      control_write(3, CLEAR);
      ahb_transfer(id, 1'b1, lane_reg(3, REG_CONTROL), APPLY | LOAD_T, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      if (txn_resp[id % SLOTS] !== 1'b0 || txn_waits[id % SLOTS] > apply_waits)
        report_error($sformatf("APPLY in compute reset: resp %b after %0d wait states, expected OKAY at once (%0d)",
                               txn_resp[id % SLOTS], txn_waits[id % SLOTS], apply_waits));
      reg_expect(lane_reg(3, REG_STATUS), IN_RESET, "STATUS after an APPLY in compute reset");
      for (int k = 0; k < LANES; k++)
        write_staging(k, 1);
      start_phase(1, MODE_STOP, 0);
      lane_mode[0] = MODE_FULL;
      repeat (6) @(posedge clk);

      // release, with an APPLY in the first hclk cycle after it
      @(posedge hclk);
      #1;
      ahb_submit(apply_id, 1'b1, lane_reg(1, REG_CONTROL), APPLY | LOAD_T, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      @(posedge hclk);
      #(0.5 + random_below(1000) * (hclk_period - 1.0) / 1000.0);
      rst_n = 1'b1;
      release_time = $realtime;
      release_cycle = cycle;
      $display("run %s: rst_n high at cycle %0d", test_name, cycle);
      ahb_wait(apply_id);
      slot = apply_id % SLOTS;
      if (txn_resp[slot] !== 1'b0)
        report_error("APPLY in the first hclk cycle after the compute reset answered ERROR");
      if (txn_taken[slot] < release_time || txn_taken[slot] > release_time + hclk_period)
        report_error($sformatf("APPLY address phase at %0.3f ns, not in the first hclk cycle after %0.3f ns",
                               txn_taken[slot], release_time));
      for (int k = 1; k < LANES; k++) begin
        wait_status(k, CONFIGURED | BUSY | IN_RESET, CONFIGURED, "the pull after the compute reset");
        lane_mode[k] = MODE_FULL;
      end
      wait_status(0, CONFIGURED | BUSY | IN_RESET, CONFIGURED, "the pull after the compute reset");
      for (int k = 0; k < LANES; k++)
        check_fields(k, 1'b1, 1, 1'b0, "after the pull");
      reads_during_traffic(PICK_MIXED, 0, -1, 4);
      wait_lanes_idle();
      if (lane_first_accept[0] >= 0)
        $display("run %s: lane 0 took its first candidate %0d cycles after the release", test_name,
                 lane_first_accept[0] - release_cycle);
      check_hist_idle(1'b0);

      // a compute reset shorter than a cycle, with a histogram read waiting
      wait_lanes_idle();
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      rst_n = 1'b1;
      pulled_config(1);
      start_phase(1, MODE_MIXED, 20);
      wait_accepted(1, lane_limit[1] / 3);
      ahb_submit(id, 1'b0, hist_reg(1, busy_bin[1]), 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      slot = id % SLOTS;
      while (!txn_started[slot])
        @(txn_event);
      #(0.5 + random_below(1000) * (hclk_period - 1.0) / 1000.0);
      width = (0.2 + random_below(1000) * 0.7 / 1000.0) * clk_period;
      rst_n = 1'b0;
      #(width);
      rst_n = 1'b1;
      $display("run %s: rst_n pulse of %0.2f ns at cycle %0d, %0.1f ns into a histogram read", test_name, width,
               cycle, $realtime - txn_taken[slot]);
      ahb_wait(id);
      if (txn_resp[slot] !== 1'b1)
        report_error($sformatf("histogram read waiting at a short compute reset answered OKAY with %0d, expected ERROR",
                               txn_rdata[slot]));
      for (int k = 0; k < LANES; k++)
        lane_mode[k] = MODE_STOP;
      pulled_config(1);
      start_phase(1, MODE_FULL, 0);
      reads_during_traffic(PICK_MIXED, 0, -1, 2);
      wait_lanes_idle();
      check_hist_idle(1'b0);

      // Reset the compute side just after an APPLY of other values. A reset that lasts hclk cycles has the
      // phase's values written back into staging while it lasts. A pulse shorter than a cycle may be followed
      // by the pull at once, so the APPLY carries one other value and the staging write that restores it follows
      // in the next hclk cycle, before the pulse. The pull must override the transfer either way.
      for (int round = 0; round < 2 * LANES; round++) begin
        int lane;
        lane = round % LANES;
        if (round < LANES) begin
          write_staging(lane, 0);
          control_write(lane, APPLY | (round % 2 == 0 ? LOAD_T : 32'd0));
          #(0.5 + random_below(1000) * 12.0 / 1000.0);
          rst_n = 1'b0;
          $display("run %s: rst_n low at cycle %0d with a transfer of lane %0d crossing", test_name, cycle, lane);
          write_staging(lane, 1);
          repeat (1 + random_below(4)) @(posedge hclk);
          rst_n = 1'b1;
        end else begin
          reg_write(field_reg(lane, 0), cfg_field(1, lane, 0) ^ 32'h155);
          first = txn_count;
          ahb_submit(id, 1'b1, lane_reg(lane, REG_CONTROL), APPLY | (round % 2 == 0 ? LOAD_T : 32'd0), SIZE_WORD,
                     TRANS_NONSEQ, 1'b1);
          ahb_submit(id, 1'b1, field_reg(lane, 0), cfg_field(1, lane, 0), SIZE_WORD, TRANS_NONSEQ, 1'b1);
          wait_ids(first, id);
          #(0.5 + random_below(1000) * 4.0 / 1000.0);
          width = (0.2 + random_below(1000) * 0.7 / 1000.0) * clk_period;
          rst_n = 1'b0;
          #(width);
          rst_n = 1'b1;
          $display("run %s: rst_n pulse of %0.2f ns at cycle %0d with a transfer of lane %0d crossing", test_name,
                   width, cycle, lane);
        end
        pulled_config(1);
      end
      pulled_config(1);
      start_phase(1, MODE_GAPS, 30);
      reads_during_traffic(PICK_MIXED, 0, -1, 4);
      wait_lanes_idle();
      check_hist_idle(1'b0);

      // Let rst_n fall just after an APPLY's address phase, so that its transfer starts at the second hclk edge
      // with the compute side already in reset, and rise so that the request comes up between the second and
      // third clock edges after the release. The compute side must ignore it, and the pull must bring the
      // staging value that the next transfer restores.
      for (int k = 0; k < LANES; k++) begin
        real start;
        reg_write(field_reg(k, 0), cfg_field(1, k, 0) ^ 32'h155);
        first = txn_count;
        ahb_submit(apply_id, 1'b1, lane_reg(k, REG_CONTROL), APPLY | LOAD_T, SIZE_WORD, TRANS_NONSEQ, 1'b1);
        ahb_submit(id, 1'b1, field_reg(k, 0), cfg_field(1, k, 0), SIZE_WORD, TRANS_NONSEQ, 1'b1);
        slot = apply_id % SLOTS;
        while (!txn_started[slot])
          @(txn_event);
        start = txn_taken[slot] + 2.0 * hclk_period;
        #(1.0);
        rst_n = 1'b0;
        do
          @(posedge clk);
        while ($realtime + 3.0 * clk_period < start + 0.2);
        #(0.5);
        rst_n = 1'b1;
        $display("run %s: rst_n pulse of %0.2f ns ending %0.2f ns before lane %0d's transfer starts", test_name,
                 $realtime - txn_taken[slot] - 1.0, start - $realtime, k);
        wait_ids(first, id);
        for (int i = first; i <= id; i++)
          if (txn_resp[i % SLOTS] !== 1'b0)
            report_error($sformatf("lane %0d: write to 0x%04h around a compute reset answered ERROR", k,
                                   txn_addr[i % SLOTS]));
        pulled_config(1);
      end

      // A compute reset in test mode, shorter than a cycle and between two clock edges, with every lane at full
      // rate and staging values that differ from the lane's own. The synchronizer is out, so no clock edge
      // falls in the reset. Every register must still clear at once: no segment or histogram update may follow
      // from the candidates in flight, and each lane must pull the new staging values.
      for (int k = 0; k < LANES; k++)
        reg_write(field_reg(k, 0), cfg_field(1, k, 0) ^ 32'h155);
      start_phase(1, MODE_FULL, 0);
      wait_segment_flow(0);
      #(0.5);
      test_mode = 1'b1;
      width = (0.2 + random_below(1000) * 0.6 / 1000.0) * clk_period;
      rst_n = 1'b0;
      #(width);
      rst_n = 1'b1;
      for (int k = 0; k < LANES; k++)
        lane_mode[k] = MODE_STOP;
      repeat (3) @(posedge clk);
      #(1.0);
      test_mode = 1'b0;
      $display("run %s: rst_n pulse of %0.2f ns in test mode at cycle %0d, lane 0 at full rate", test_name, width,
               cycle);
      for (int k = 0; k < LANES; k++)
        wait_status(k, CONFIGURED | BUSY | IN_RESET, CONFIGURED, "the pull after a reset in test mode");
      for (int k = 0; k < LANES; k++) begin
        reg_expect(active_reg(k, 0), cfg_field(1, k, 0) ^ 32'h155, "ACTIVE_WINDOW pulled after a reset in test mode");
        hist_read(k, 0, "idle read after a reset in test mode");
        write_staging(k, 1);
      end
      repeat (LATENCY) @(posedge clk);

      // a compute reset with test_mode high, which takes the synchronizer out
      test_mode = 1'b1;
      #(1.0);
      rst_n = 1'b0;
      repeat (2 + random_below(3)) @(posedge clk);
      #(random_below(1000) * clk_period / 1000.0);
      rst_n = 1'b1;
      repeat (3) @(posedge clk);
      #(1.0);
      test_mode = 1'b0;
      $display("run %s: compute reset in test mode at cycle %0d", test_name, cycle);
      pulled_config(1);
      start_phase(1, MODE_FULL, 0);
      reads_during_traffic(PICK_MIXED, 0, -1, 4);
      wait_lanes_idle();
      check_hist_idle(1'b0);
    endtask

    static task automatic run_fabric_reset();
      int id;
      int slot;
      int quiet_bin;
      int least;
      load_case("resets");
      bring_up();
      other_waits_on = 1;
      configure_lanes(0, 32'd0);
      start_phase(0, MODE_FULL, 0);
      // Reset the fabric side three times, with the read's request not yet across, with the compute side
      // serving it, and with its count on the way back.
      for (int attempt = 0; attempt < 3; attempt++) begin
        int lane;
        real delay;
        real reset_time;
        lane = (attempt + 2) % LANES;
        while (lane_next[lane] < (attempt + 1) * lane_limit[lane] / 5) begin
          int other;
          ahb_submit(id, random32() % 2 == 0, 13'(random32()), random32(), SIZE_WORD, TRANS_NONSEQ, 1'b0);
          other = random_below(LANES);
          hist_read(other, pick_bin(other, PICK_MIXED), "read before a fabric reset");
          repeat (random_below(3)) @(posedge hclk);
        end

        // hold a histogram read waiting for its count when hresetn falls
        ahb_submit(id, 1'b0, hist_reg(lane, busy_bin[lane]), 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
        slot = id % SLOTS;
        while (!txn_started[slot])
          @(txn_event);
        case (attempt)
          0: delay = 0.5 + random_below(1000) * 6.0 / 1000.0;
          1: delay = 38.0 + random_below(1000) * 22.0 / 1000.0;
          default: delay = 75.0 + random_below(1000) * 25.0 / 1000.0;
        endcase
        #(delay);
        hresetn <= 1'b0;
        reset_time = $realtime;
        $display("run %s: hresetn low at cycle %0d, %0.1f ns into a histogram read of lane %0d", test_name, cycle,
                 $realtime - txn_taken[slot], lane);
        ahb_wait(id);
        if (txn_done[slot] && txn_ended[slot] < reset_time)
          $display("run %s: the read ended before hresetn fell", test_name);
        else if (!txn_dropped[slot])
          report_error("histogram read completed although hresetn fell during its data phase");
        repeat (2 + random_below(4)) @(posedge hclk);

        // read, in the first cycle after the release, a bin whose count differs from the dropped read's
        quiet_bin = (busy_bin[lane] + 128) % 256;
        least = 1 << 30;
        for (int b = 0; b < 256; b++) begin
          int count;
          count = 0;
          for (int j = 0; j < lane_list[lane].size(); j++)
            if (exp_words[lane_list[lane][j]][57] && exp_words[lane_list[lane][j]][65:58] == b)
              count++;
          if (count < least && b != busy_bin[lane]) begin
            least = count;
            quiet_bin = b;
          end
        end
        ahb_submit(id, 1'b0, hist_reg(lane, quiet_bin), 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
        slot = id % SLOTS;
        release_fabric_reset();
        ahb_wait(id);
        if (txn_taken[slot] > fabric_release_time + 1.01 * hclk_period)
          report_error($sformatf("first transfer after the fabric reset taken at %0.3f ns, released at %0.3f ns",
                                 txn_taken[slot], fabric_release_time));
        if (txn_resp[slot] !== 1'b0)
          report_error("histogram read in the first hclk cycle after the fabric reset answered ERROR");
        else
          check_hist_value(lane, quiet_bin, txn_rdata[slot], txn_taken[slot], txn_ended[slot],
                           "first read after a fabric reset");
      end

      // check the staging defaults and the lanes' own configuration
      for (int k = 0; k < LANES; k++) begin
        check_fields(k, 1'b0, 0, 1'b1, "staging after a fabric reset");
        check_fields(k, 1'b1, 0, 1'b0, "after a fabric reset");
        reg_expect(lane_reg(k, REG_STATUS), CONFIGURED, "STATUS after a fabric reset");
      end
      reads_during_traffic(PICK_MIXED, 0, -1, 4);
      wait_lanes_idle();
      check_hist_idle(1'b0);
      run_phases(1, 2, 30, PICK_MIXED, 4);

      // reset both sides, so that the pull waits for hresetn and carries the defaults
      hresetn <= 1'b0;
      #(1.0 + random_below(1000) * 0.005);
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      rst_n = 1'b1;
      repeat (6) @(posedge hclk);

      // a register read in the first cycle after the release waits for the synchronizers to settle
      ahb_submit(id, 1'b0, field_reg(0, 0), 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      slot = id % SLOTS;
      release_fabric_reset();
      ahb_wait(id);
      if (txn_taken[slot] > fabric_release_time + 1.01 * hclk_period)
        report_error($sformatf("first transfer after both resets taken at %0.3f ns, released at %0.3f ns",
                               txn_taken[slot], fabric_release_time));
      if (txn_resp[slot] !== 1'b0 || txn_rdata[slot] !== field_default(0))
        report_error($sformatf("WINDOW read in the first cycle after both resets: resp %b, 0x%08h", txn_resp[slot],
                               txn_rdata[slot]));
      for (int k = 0; k < LANES; k++) begin
        wait_status(k, CONFIGURED | BUSY | IN_RESET, CONFIGURED, "the pull after both resets");
        check_fields(k, 1'b1, 0, 1'b1, "after both resets");
        check_fields(k, 1'b0, 0, 1'b1, "staging after both resets");
        hist_read(k, busy_bin[k], "read after both resets");
      end
    endtask

    // lane mask
    static function automatic logic [3:0] phase_mask(int phase);
      logic [3:0] mask;
      mask = '0;
      for (int i = phase_start[phase]; i < phase_start[phase + 1]; i++)
        if (cand_words[i][71] && line_segment(i) != SEGMENT_NEUTRAL)
          mask[cand_words[i][65:64]] = 1'b1;
      return mask;
    endfunction

    static function automatic bit phase_planned(int phase);
      for (int i = phase_start[phase]; i < phase_start[phase + 1]; i++)
        if (line_segment(i) != 0)
          return 1;
      return 0;
    endfunction

    // Find the mask bits of a probe phase's lines before and after its window
    static function automatic void probe_masks(int phase, output logic [3:0] masked_before,
                                               output logic [3:0] masked_after);
      masked_before = '0;
      masked_after = '0;
      for (int i = phase_start[phase]; i < phase_start[phase + 1]; i++)
        if (cand_words[i][71])
          case (line_segment(i))
            0: masked_before[cand_words[i][65:64]] = 1'b1;
            1: masked_after[cand_words[i][65:64]] = 1'b1;
            default: ;
          endcase
    endfunction

    // Aim the lane's probe at clk edge k after the reference edge, or for k = 0 at the first edge in the window
    // before it
    static function automatic void aim_probe(int lane, int target_edge, real reference);
      if (target_edge < 0 || probe_line[lane] < 0)
        return;
      probe_reference[lane] = reference;
      if (target_edge == 0)
        probe_target[lane] = window_start[window_start.size() - 1] + WINDOW_MARGIN;
      else
        probe_target[lane] = reference + (target_edge - 1) * clk_step + 0.01;
    endfunction

    static function automatic int segment_left(int lane, int segment);
      int left;
      left = 0;
      for (int j = lane_next[lane]; j < lane_list[lane].size(); j++)
        left += line_segment(lane_list[lane][j]) == segment;
      return left;
    endfunction

    static task automatic wait_segment_left(input int lane, input int segment, input int count);
      int start;
      start = cycle;
      while (segment_left(lane, segment) > count) begin
        if (cycle - start > 4000)
          fatal($sformatf("lane %0d: segment %0d of its lines is not being taken", lane, segment));
        @(posedge clk);
      end
    endtask

    static task automatic mask_write(input logic [31:0] value, input string what);
      int id;
      int slot;
      ahb_transfer(id, 1'b1, REG_MASK, value, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      slot = id % SLOTS;
      if (txn_resp[slot] !== 1'b0 || txn_waits[slot] != 0)
        report_error($sformatf("%s: MASK write of 0x%08h answered resp %b after %0d wait states, expected OKAY at once",
                               what, value, txn_resp[slot], txn_waits[slot]));
      mask_expected = value[3:0];
    endtask

    // Time the MASK write so that its data phase starts just after the lane takes the segment's last line. A
    // transfer submitted just after an hclk edge is driven at the next edge and taken one cycle later.
    static task automatic mask_write_timed(input int lane, input int segment, input logic [31:0] value,
                                           input int probe_edge);
      int id;
      int slot;
      real last_take;
      real data_start;
      wait_segment_left(lane, segment, 24);
      forever begin
        @(posedge hclk);
        #(0.1);
        last_take = clk_edge_time + clk_step * segment_left(lane, segment);
        data_start = $realtime - 0.1 + 2.0 * hclk_step;
        if (data_start > last_take + WINDOW_MARGIN)
          break;
      end
      window_start.push_back(data_start);
      window_end.push_back(data_start + hclk_step + MASK_CYCLES * clk_step);
      aim_probe(lane, probe_edge, data_start + hclk_step);
      ahb_transfer(id, 1'b1, REG_MASK, value, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      slot = id % SLOTS;
      if (txn_resp[slot] !== 1'b0 || txn_waits[slot] != 0)
        report_error($sformatf("MASK write of 0x%08h answered resp %b after %0d wait states, expected OKAY at once",
                               value, txn_resp[slot], txn_waits[slot]));
      if (txn_taken[slot] < data_start - 0.01 || txn_taken[slot] > data_start + 0.01
          || txn_ended[slot] > data_start + hclk_step + 0.01)
        report_error($sformatf("MASK write ran from %0.3f to %0.3f ns, planned for %0.3f to %0.3f ns", txn_taken[slot],
                               txn_ended[slot], data_start, data_start + hclk_step));
      mask_expected = value[3:0];
      $display("run %s: MASK 0x%0h written at cycle %0d, lane %0d's window %0d from %0.3f to %0.3f ns", test_name,
               value[3:0], cycle, lane, window_start.size() - 1, data_start, window_end[window_end.size() - 1]);
    endtask

    // Assert hresetn alone between two clk edges, just after the lane takes the segment's last line, and read
    // MASK in the first hclk cycle after the release
    static task automatic fabric_reset_timed(input int lane, input int segment, input int probe_edge);
      int id;
      int slot;
      real last_take;
      real reset_time;
      wait_segment_left(lane, segment, 12);
      @(posedge clk);
      #(0.1);
      last_take = clk_edge_time + clk_step * segment_left(lane, segment);
      reset_time = last_take + (0.2 + random_below(600) / 1000.0) * clk_step;
      window_start.push_back(reset_time);
      window_end.push_back(reset_time + MASK_CYCLES * clk_step);
      aim_probe(lane, probe_edge, reset_time);
      #(reset_time - $realtime);
      hresetn <= 1'b0;
      $display("run %s: hresetn low at cycle %0d with MASK 0x%0h, lane %0d's window %0d from %0.3f to %0.3f ns",
               test_name, cycle, mask_expected, lane, window_start.size() - 1, reset_time,
               window_end[window_end.size() - 1]);
      repeat (2 + random_below(4)) @(posedge hclk);
      ahb_submit(id, 1'b0, REG_MASK, 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      slot = id % SLOTS;
      release_fabric_reset();
      ahb_wait(id);
      mask_expected = '0;
      if (txn_taken[slot] > fabric_release_time + 1.01 * hclk_period)
        report_error($sformatf("MASK read after the fabric reset taken at %0.3f ns, released at %0.3f ns",
                               txn_taken[slot], fabric_release_time));
      if (txn_resp[slot] !== 1'b0 || txn_rdata[slot] !== 32'd0)
        report_error($sformatf("MASK read in the first hclk cycle after hresetn: resp %b, 0x%08h, expected 0",
                               txn_resp[slot], txn_rdata[slot]));
    endtask

    // Check every line against the windows, and that the segment's last line came at most two clk cycles
    // before each window and the next segment's first line at the first edge after it
    static task automatic check_plan(input int lane);
      for (int w = 0; w < window_start.size(); w++) begin
        real last_before;
        real first_after;
        int neutral_taken;
        last_before = -1.0;
        first_after = -1.0;
        neutral_taken = 0;
        for (int j = 0; j < lane_next[lane]; j++) begin
          int line;
          int segment;
          real taken;
          line = lane_list[lane][j];
          segment = line_segment(line);
          taken = line_taken[line];
          if (segment == SEGMENT_NEUTRAL) begin
            neutral_taken += taken >= window_start[w] && taken <= window_end[w];
          end else if (segment == w) begin
            if (taken >= window_start[w])
              report_error($sformatf("lane %0d: line %0d of segment %0d taken at %0.3f ns, inside window %0d", lane,
                                     line, segment, taken, w));
            last_before = taken > last_before ? taken : last_before;
          end else if (segment == w + 1) begin
            if (taken <= window_end[w])
              report_error($sformatf("lane %0d: line %0d of segment %0d taken at %0.3f ns, inside window %0d", lane,
                                     line, segment, taken, w));
            first_after = first_after < 0.0 || taken < first_after ? taken : first_after;
          end
        end
        if (last_before < 0.0 || first_after < 0.0 || window_start[w] - last_before > 2.0 * clk_step + WINDOW_MARGIN
            || first_after - window_end[w] > clk_step + WINDOW_MARGIN)
          report_error($sformatf("lane %0d: window %0d's edges not probed (lines at %0.3f and %0.3f ns)", lane, w,
                                 last_before, first_after));
        $display("run %s: window %0d, last line %0.2f ns before it, first %0.2f ns after it, %0d neutral lines in it",
                 test_name, w, window_start[w] - last_before, first_after - window_end[w], neutral_taken);
      end
      for (int j = 0; j < lane_next[lane]; j++) begin
        int line;
        bit in_window;
        line = lane_list[lane][j];
        in_window = 0;
        foreach (window_start[w])
          in_window |= line_taken[line] >= window_start[w] && line_taken[line] <= window_end[w];
        if (line_segment(line) == SEGMENT_PROBE && !in_window)
          report_error($sformatf("lane %0d: probe line %0d taken at %0.3f ns, outside every window", lane, line,
                                 line_taken[line]));
      end
    endtask

    // Read the probe's bin with the lanes idle. It must hold the probe's update exactly when its segment came.
    static task automatic check_probe(input int lane, input int line, input string change);
      logic [31:0] value;
      longint whole;
      longint partial;
      int bin;
      int taken_edge;
      if (!probe_judged[line]) begin
        report_error($sformatf("lane %0d: probe line %0d was not sent or its segment slot not judged", lane, line));
        return;
      end
      bin = int'(exp_words[line][65:58]);
      whole = 0;
      for (int i = clear_low[lane]; i < update_bin[lane].size(); i++)
        whole += update_bin[lane][i] == bin;
      partial = probe_kept[line] ? whole - 1 : whole + 1;
      repeat (READ_WINDOW_CYCLES + 8) @(posedge clk);
      reg_read(hist_reg(lane, bin), value);
      hist_reads_total++;
      if (longint'(value) == partial)
        report_error($sformatf("lane %0d: probe line %0d is split, its segment %s and HIST[%0d] reads %0d %s", lane,
                               line, probe_kept[line] ? string'("came") : string'("did not come"), bin, value,
                               probe_kept[line] ? string'("without its update") : string'("with its update")));
      else if ($isunknown(value) || longint'(value) != whole)
        report_error($sformatf("lane %0d: probe line %0d, HIST[%0d] reads %0d, expected %0d with the probe %s", lane,
                               line, bin, value, whole, probe_kept[line] ? string'("kept") : string'("discarded")));
      taken_edge = line_taken[line] <= probe_reference[lane] ? 0
             : int'($ceil((line_taken[line] - probe_reference[lane]) / clk_step - 0.001));
      $display("run %s: probe of lane %0d at clk edge %0d of the %s (%0.2f ns from its reference), %s whole",
               test_name, lane, taken_edge, change, line_taken[line] - probe_reference[lane],
               probe_kept[line] ? string'("kept") : string'("discarded"));
    endtask

    static task automatic read_mask_lanes(input logic [3:0] mask, input string what);
      for (int k = 0; k < LANES; k++)
        if (mask[k])
          for (int b = 124; b <= 132; b++)
            hist_read(k, b, what);
    endtask

    static task automatic run_registers();
      int id;
      int first;
      int last_round;
      int sets;
      int clears;
      logic [31:0] value;
      logic [31:0] written [LANES][6];
      load_case("lane_mask");
      other_waits_on = 1;
      bring_up();
      deadline = $realtime + 2.0e5;

      // defaults
      for (int k = 0; k < LANES; k++) begin
        check_fields(k, 1'b0, 0, 1'b1, "staging default");
        check_fields(k, 1'b1, 0, 1'b1, "ACTIVE after the pull of defaults");
        reg_expect(lane_reg(k, REG_CONTROL), 32'd0, "CONTROL");
        reg_expect(lane_reg(k, REG_STATUS), CONFIGURED, "STATUS");
        for (int j = 0; j < 3; j++)
          hist_read(k, random_below(256), "idle read after reset");
      end
      reg_expect(REG_MASK, 32'd0, "MASK");
      $display("run %s: defaults checked", test_name);

      // readback masks
      for (int k = 0; k < LANES; k++)
        for (int f = 0; f < 6; f++) begin
          reg_write(field_reg(k, f), 32'hFFFF_FFFF);
          reg_expect(field_reg(k, f), field_mask(f), $sformatf("%s after writing all ones", field_name(f)));
          reg_write(field_reg(k, f), 32'd0);
          reg_expect(field_reg(k, f), 32'd0, $sformatf("%s after writing zero", field_name(f)));
          written[k][f] = random32();
          reg_write(field_reg(k, f), written[k][f]);
          written[k][f] &= field_mask(f);
        end

      // MASK takes four bits at once, without APPLY, and a staging write leaves it alone
      mask_write(32'hFFFF_FFFF, "all ones");
      reg_expect(REG_MASK, 32'hF, "MASK after writing all ones");
      mask_write(32'd0, "zero");
      reg_expect(REG_MASK, 32'd0, "MASK after writing zero");
      mask_write((random32() & 32'hFFFF_FFF0) | {28'd0, ~written[0][0][3:0]}, "random");
      reg_expect(REG_MASK, {28'd0, mask_expected}, "MASK after a random write");
      reg_write(field_reg(0, 0), written[0][0]);
      reg_expect(REG_MASK, {28'd0, mask_expected}, "MASK after a WINDOW write");
      for (int k = 0; k < LANES; k++) begin
        reg_expect(lane_reg(k, REG_STATUS), CONFIGURED, "STATUS after MASK writes");
        reg_expect(lane_reg(k, REG_CONTROL), 32'd0, "CONTROL after MASK writes");
      end
      for (int k = 0; k < LANES; k++)
        for (int f = 0; f < 6; f++)
          reg_expect(field_reg(k, f), written[k][f], $sformatf("%s of lane %0d", field_name(f), k));
      $display("run %s: readback masks checked", test_name);

      // erroneous accesses change nothing
      for (int k = 0; k < LANES; k++) begin
        if (k == 0) begin
          reg_expect(REG_MASK, {28'd0, mask_expected}, "MASK among erroneous accesses");
        end else begin
          expect_error(1'b0, lane_reg(k, REG_MASK), SIZE_WORD, "unmapped");
          expect_error(1'b1, lane_reg(k, REG_MASK), SIZE_WORD, "unmapped");
        end
        expect_error(1'b1, lane_reg(k, 13'h03C), SIZE_WORD, "unmapped");
        expect_error(1'b1, lane_reg(k, REG_STATUS), SIZE_WORD, "write to STATUS");
        for (int f = 0; f < 6; f++)
          expect_error(1'b1, active_reg(k, f), SIZE_WORD, "write to ACTIVE");
        expect_error(1'b1, hist_reg(k, random_below(256)), SIZE_WORD, "write to HIST");
        expect_error(1'b1, hist_reg(k, 0), SIZE_WORD, "write to HIST");
        expect_error(1'b1, hist_reg(k, 255), SIZE_WORD, "write to HIST");
        for (int f = 0; f < 6; f++) begin
          expect_error(1'b1, field_reg(k, f), 3'd0, "byte write");
          expect_error(1'b1, field_reg(k, f) + 13'd2, 3'd1, "halfword write");
          expect_error(1'b1, field_reg(k, f) + 13'd1 + 13'(random_below(3)), SIZE_WORD, "unaligned write");
        end
        expect_error(1'b0, field_reg(k, 0), 3'd0, "byte read");
        expect_error(1'b0, field_reg(k, 1), 3'd1, "halfword read");
        expect_error(1'b0, field_reg(k, 2), 3'd3, "doubleword read");
        expect_error(1'b1, field_reg(k, 3), 3'd3, "doubleword write");
        expect_error(1'b0, field_reg(k, 4) + 13'd2, SIZE_WORD, "unaligned read");
        expect_error(1'b0, hist_reg(k, 7) + 13'd1, SIZE_WORD, "unaligned HIST read");
        expect_error(1'b0, hist_reg(k, 9), 3'd0, "byte HIST read");
        expect_error(1'b1, lane_reg(k, REG_CONTROL), 3'd0, "byte CONTROL write");
        expect_error(1'b1, lane_reg(k, REG_CONTROL) + 13'd1, SIZE_WORD, "unaligned CONTROL write");
      end
      expect_error(1'b1, REG_MASK, 3'd0, "byte MASK write");
      expect_error(1'b1, REG_MASK + 13'd2, 3'd1, "halfword MASK write");
      expect_error(1'b1, REG_MASK + 13'd1 + 13'(random_below(3)), SIZE_WORD, "unaligned MASK write");
      expect_error(1'b1, REG_MASK, 3'd3, "doubleword MASK write");
      expect_error(1'b0, REG_MASK, 3'd0, "byte MASK read");
      expect_error(1'b0, REG_MASK + 13'd2, 3'd1, "halfword MASK read");
      expect_error(1'b0, REG_MASK + 13'd1 + 13'(random_below(3)), SIZE_WORD, "unaligned MASK read");
      expect_error(1'b0, 13'h100, SIZE_WORD, "unmapped");
      expect_error(1'b1, 13'h104, SIZE_WORD, "unmapped");
      expect_error(1'b0, 13'hFFC, SIZE_WORD, "unmapped");
      expect_error(1'b1, 13'hFFC, SIZE_WORD, "unmapped");
      for (int j = 0; j < 8; j++)
        expect_error(random32() % 2 == 0, 13'h100 + 13'(4 * random_below(960)), SIZE_WORD, "unmapped");
      for (int k = 0; k < LANES; k++) begin
        for (int f = 0; f < 6; f++)
          reg_expect(field_reg(k, f), written[k][f], $sformatf("%s after erroneous accesses", field_name(f)));
        check_fields(k, 1'b1, 0, 1'b1, "ACTIVE after erroneous accesses");
        reg_expect(lane_reg(k, REG_STATUS), CONFIGURED, "STATUS after erroneous accesses");
      end
      reg_expect(REG_MASK, {28'd0, mask_expected}, "MASK after erroneous accesses");
      $display("run %s: erroneous accesses checked", test_name);

      // IDLE and BUSY transfers, and transfers with hsel low, write nothing
      for (int k = 0; k < LANES; k++) begin
        first = txn_count;
        ahb_submit(id, 1'b1, field_reg(k, 0), ~written[k][0], SIZE_WORD, TRANS_IDLE, 1'b1);
        ahb_submit(id, 1'b1, field_reg(k, 1), ~written[k][1], SIZE_WORD, TRANS_BUSY, 1'b1);
        ahb_submit(id, 1'b1, field_reg(k, 2), ~written[k][2], SIZE_WORD, TRANS_NONSEQ, 1'b0);
        ahb_submit(id, 1'b1, lane_reg(k, REG_CONTROL), APPLY | LOAD_T, SIZE_WORD, TRANS_NONSEQ, 1'b0);
        ahb_submit(id, 1'b1, lane_reg(k, REG_CONTROL), APPLY, SIZE_WORD, TRANS_IDLE, 1'b1);
        ahb_submit(id, 1'b0, hist_reg(k, 3), 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b0);
        ahb_submit(id, 1'b0, field_reg(k, 3), 32'd0, SIZE_WORD, TRANS_BUSY, 1'b1);
        wait_ids(first, id);
        for (int i = first; i <= id; i++)
          if (txn_sel[i % SLOTS] && (txn_resp[i % SLOTS] !== 1'b0 || txn_waits[i % SLOTS] != 0))
            report_error($sformatf("%s transfer to 0x%04h: resp %b after %0d wait states, expected zero-wait OKAY",
                                   txn_trans[i % SLOTS] == TRANS_IDLE ? string'("IDLE") : string'("BUSY"),
                                   txn_addr[i % SLOTS], txn_resp[i % SLOTS], txn_waits[i % SLOTS]));
        for (int f = 0; f < 6; f++)
          reg_expect(field_reg(k, f), written[k][f],
                     $sformatf("%s after IDLE, BUSY and unselected writes", field_name(f)));
        reg_expect(lane_reg(k, REG_STATUS), CONFIGURED, "STATUS after an unselected APPLY");
        check_fields(k, 1'b1, 0, 1'b1, "ACTIVE after an unselected APPLY");
      end

      // an incrementing burst with a BUSY beat, pipelined
      first = txn_count;
      ahb_submit(id, 1'b1, field_reg(0, 0), 32'h155, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      ahb_submit(id, 1'b1, field_reg(0, 1), 32'hDEAD, SIZE_WORD, TRANS_BUSY, 1'b1);
      ahb_submit(id, 1'b1, field_reg(0, 1), 32'h1234, SIZE_WORD, TRANS_SEQ, 1'b1);
      ahb_submit(id, 1'b1, field_reg(0, 2), 32'h5A, SIZE_WORD, TRANS_SEQ, 1'b1);
      ahb_submit(id, 1'b0, field_reg(0, 0), 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      ahb_submit(id, 1'b0, field_reg(0, 1), 32'd0, SIZE_WORD, TRANS_SEQ, 1'b1);
      ahb_submit(id, 1'b0, 13'h0200, 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      ahb_submit(id, 1'b0, field_reg(0, 2), 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      wait_ids(first, id);
      if (txn_rdata[(first + 4) % SLOTS] !== 32'h155 || txn_rdata[(first + 5) % SLOTS] !== 32'h1234
          || txn_rdata[(first + 7) % SLOTS] !== 32'h5A)
        report_error($sformatf("pipelined burst reads 0x%0h 0x%0h 0x%0h, expected 0x155 0x1234 0x5a",
                               txn_rdata[(first + 4) % SLOTS], txn_rdata[(first + 5) % SLOTS],
                               txn_rdata[(first + 7) % SLOTS]));
      if (txn_resp[(first + 6) % SLOTS] !== 1'b1)
        report_error("unmapped read inside a pipelined sequence answered OKAY");
      written[0][0] = 32'h155;
      written[0][1] = 32'h1234;
      written[0][2] = 32'h5A;

      // MASK: IDLE, BUSY and unselected writes change nothing, and a read right behind a write sees it
      first = txn_count;
      ahb_submit(id, 1'b1, REG_MASK, {28'd0, ~mask_expected}, SIZE_WORD, TRANS_IDLE, 1'b1);
      ahb_submit(id, 1'b1, REG_MASK, {28'd0, ~mask_expected}, SIZE_WORD, TRANS_BUSY, 1'b1);
      ahb_submit(id, 1'b1, REG_MASK, {28'd0, ~mask_expected}, SIZE_WORD, TRANS_NONSEQ, 1'b0);
      ahb_submit(id, 1'b0, REG_MASK, 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      ahb_submit(id, 1'b1, REG_MASK, 32'h9, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      ahb_submit(id, 1'b0, REG_MASK, 32'd0, SIZE_WORD, TRANS_SEQ, 1'b1);
      ahb_submit(id, 1'b1, REG_MASK, 32'hA5A5_A5A6, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      ahb_submit(id, 1'b0, REG_MASK, 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
      wait_ids(first, id);
      if (txn_rdata[(first + 3) % SLOTS] !== {28'd0, mask_expected} || txn_rdata[(first + 5) % SLOTS] !== 32'h9
          || txn_rdata[(first + 7) % SLOTS] !== 32'h6)
        report_error($sformatf("MASK reads 0x%0h 0x%0h 0x%0h around IDLE, BUSY and pipelined writes, not 0x%0h 0x9 0x6",
                               txn_rdata[(first + 3) % SLOTS], txn_rdata[(first + 5) % SLOTS],
                               txn_rdata[(first + 7) % SLOTS], mask_expected));
      for (int i = first + 3; i <= id; i++)
        if (txn_resp[i % SLOTS] !== 1'b0)
          report_error($sformatf("MASK transfer %0d of the pipelined sequence answered ERROR", i - first));
      mask_write(32'd0, "before traffic");
      $display("run %s: IDLE, BUSY, unselected and pipelined transfers checked", test_name);

      // write LOAD_T alone, which starts nothing, then every bit, which applies and clears
      for (int k = 0; k < LANES; k++) begin
        control_write(k, LOAD_T);
        reg_expect(lane_reg(k, REG_STATUS), CONFIGURED, "STATUS after LOAD_T without APPLY");
        check_fields(k, 1'b1, 0, 1'b1, "ACTIVE after LOAD_T without APPLY");
        control_write(k, 32'hFFFF_FFFF);
        wait_status(k, BUSY, 32'd0, "the transfer to land");
        for (int f = 0; f < 6; f++)
          reg_expect(active_reg(k, f), written[k][f], $sformatf("ACTIVE_%s after APPLY", field_name(f)));
        reg_expect(lane_reg(k, REG_CONTROL), 32'd0, "CONTROL after a write");
        hist_read(k, 128, "read after APPLY with CLEAR");
      end
      $display("run %s: CONTROL checked", test_name);

      // Lane mask in traffic. A configured tile takes a candidate every cycle, so the FIFO never fills at the
      // ports and no test here can reach a full FIFO.
      begin
        int lane;
        logic [3:0] bit_mask;
        real first_edge;
        @(posedge hclk);
        first_edge = $realtime;
        @(posedge hclk);
        hclk_step = $realtime - first_edge;
        configure_lanes(0, 32'd0);
        start_phase(0, MODE_FULL, 0);
        lane = -1;
        for (int k = 0; k < LANES; k++)
          if (plan_on[k])
            lane = k;
        bit_mask = phase_mask(0);
        if (lane < 0 || bit_mask != 4'(1 << lane) || neutral_list[lane].size() == 0)
          fatal($sformatf("case %s: phase 0 has no lane with segments and neutral lines (mask 0x%0h)", case_name,
                          bit_mask));
        $display("run %s: lane %0d at full rate, masked, cleared, masked again and unmasked by hresetn", test_name,
                 lane);

        // Mask the lane with candidates in its FIFO and tile, clear it, mask it again, then reset the fabric
        mask_write_timed(lane, 0, (random32() & 32'hFFFF_FFF0) | 32'(bit_mask), -1);
        reg_expect(REG_MASK, 32'(bit_mask), "MASK with one lane masked");
        mask_write_timed(lane, 1, 32'd0, -1);
        mask_write_timed(lane, 2, 32'(bit_mask), -1);
        fabric_reset_timed(lane, 3, -1);
        wait_lanes_idle();
        check_plan(lane);
        check_hist_idle(1'b0);
        read_mask_lanes(bit_mask, "read of the masked lane");
      end

      // Compute resets, each with MASK written in the first hclk cycle after the release while cand_ready is
      // low. The last keeps the value written before the reset, and MASK is only read after it.
      last_round = 0;
      for (int p = 1; p < phase_count; p++)
        if (!phase_planned(p))
          last_round = p;
      for (int p = 1; p < phase_count && !finished; p++) begin
        logic [3:0] value;
        bit kept;
        real release_time;
        if (phase_planned(p))
          continue;
        value = phase_mask(p);
        kept = p == last_round;
        wait_lanes_idle();
        for (int k = 0; k < LANES; k++)
          write_staging(k, p);
        if (kept)
          mask_write(32'(value), "before a compute reset");
        rst_n = 1'b0;
        repeat (2 + random_below(4)) @(posedge clk);
        reg_expect(REG_MASK, {28'd0, mask_expected}, "MASK in a compute reset");
        @(posedge hclk);
        #1;
        ahb_submit(id, !kept, REG_MASK, (random32() & 32'hFFFF_FFF0) | 32'(value), SIZE_WORD, TRANS_NONSEQ, 1'b1);
        @(posedge hclk);
        #(0.5 + random_below(1000) * (hclk_step - 1.0) / 1000.0);
        rst_n = 1'b1;
        release_time = $realtime;
        ahb_wait(id);
        if (txn_taken[id % SLOTS] < release_time || txn_taken[id % SLOTS] > release_time + hclk_step + 0.01)
          report_error($sformatf("MASK access at %0.3f ns, not in the first hclk cycle after %0.3f ns",
                                 txn_taken[id % SLOTS], release_time));
        if (txn_resp[id % SLOTS] !== 1'b0 || txn_waits[id % SLOTS] != int'(kept)
            || (kept && txn_rdata[id % SLOTS] !== 32'(value)))
          report_error($sformatf("MASK %s after a compute reset: resp %b, 0x%08h after %0d wait states", kept
                                 ? string'("read") : string'("write"), txn_resp[id % SLOTS], txn_rdata[id % SLOTS],
                                 txn_waits[id % SLOTS]));
        if (cand_ready !== 4'd0)
          report_error($sformatf("cand_ready is %b when the MASK access after a compute reset ends", cand_ready));
        mask_expected = value;
        $display("run %s: phase %0d after a compute reset with MASK 0x%0h %s", test_name, p, value,
                 kept ? string'("kept through it") : string'("written after it"));
        pulled_config(p);
        start_phase(p, MODE_FULL, 0);
        wait_lanes_idle();
        check_hist_idle(1'b0);
        read_mask_lanes(value, "read of a masked lane");
      end
      $display("run %s: compute resets with masks checked", test_name);

      // Probes. Each phase sets or clears one lane's bit while the lane runs at full rate, with the probe at a
      // chosen clk edge of the window. Sets sweep the probe over edges 0 to 4 of a MASK write, and clears over
      // edges 0 to 4 of a write of 0, then 1 to 4 after hresetn, which leaves the lane as a write of 0 does.
      deadline = $realtime + 2.0e5;
      sets = 0;
      clears = 0;
      for (int p = 1; p < phase_count && !finished; p++) begin
        int lane;
        int line;
        int target_edge;
        logic [3:0] masked_before;
        logic [3:0] masked_after;
        string change;
        if (!phase_planned(p))
          continue;
        wait_lanes_idle();
        probe_masks(p, masked_before, masked_after);
        mask_write((random32() & 32'hFFFF_FFF0) | 32'(masked_before), "before a probe phase");
        configure_lanes(p, 32'd0);
        start_phase(p, MODE_FULL, 0);
        lane = -1;
        for (int k = 0; k < LANES; k++)
          if (plan_on[k])
            lane = k;
        if (lane < 0 || (masked_before ^ masked_after) != 4'(1 << lane) || probe_line[lane] < 0
            || neutral_list[lane].size() == 0)
          fatal($sformatf("case %s: phase %0d has no lane with one change, a probe and neutral lines", case_name, p));
        line = probe_line[lane];
        if (masked_after != 0) begin
          target_edge = sets % PROBE_EDGES;
          change = "MASK write that sets its bit";
          sets++;
          mask_write_timed(lane, 0, (random32() & 32'hFFFF_FFF0) | 32'(masked_after), target_edge);
        end else if (clears % (2 * PROBE_EDGES - 1) < PROBE_EDGES) begin
          target_edge = clears % (2 * PROBE_EDGES - 1);
          change = "MASK write that clears its bit";
          clears++;
          mask_write_timed(lane, 0, random32() & 32'hFFFF_FFF0, target_edge);
        end else begin
          target_edge = clears % (2 * PROBE_EDGES - 1) - PROBE_EDGES + 1;
          change = "hresetn fall";
          clears++;
          fabric_reset_timed(lane, 0, target_edge);
        end
        wait_lanes_idle();
        check_plan(lane);
        check_probe(lane, line, change);
      end
      check_hist_idle(1'b0);
      $display("run %s: %0d probes, %0d kept whole and %0d discarded whole", test_name, probes_kept + probes_discarded,
               probes_kept, probes_discarded);
      reg_expect(REG_MASK, {28'd0, mask_expected}, "MASK at the end");
      $display("run %s: lane mask checked", test_name);
    endtask
  endclass

  // watchdog
  initial begin : watchdog
    forever begin
      #10000;
      if ($realtime > deadline)
        fatal($sformatf("watchdog: run %s still going at %0.1f us (cycle %0d)", test_name, $realtime / 1000.0, cycle));
    end
  end

  initial begin : main
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", clk_period))
      ;
    if ($value$plusargs("cases=%s", case_folder))
      ;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ longint'(test_name.len());
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state << 5) ^ (random_state >> 3) ^ longint'(test_name[i]);
    if (random_state == 0)
      random_state = 1;
    void'(random32());
    hclk_phase = random_below(13333) / 1000.0;
    $display("run %s: seed %0d, clk %0.4f ns, hclk %0.3f ns from %0.3f ns", test_name, seed, clk_period, hclk_period,
             hclk_phase);
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
    case (test_name)
      "workload": steps::run_workload();
      "gaps": steps::run_gaps();
      "same_bin": steps::run_same_bin();
      "distinct_bins": steps::run_distinct_bins();
      "applies": steps::run_applies();
      "compute_reset": steps::run_compute_reset();
      "fabric_reset": steps::run_fabric_reset();
      "corners": steps::run_corners();
      "registers": steps::run_registers();
      "load_t": steps::run_load_t();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    steps::wait_lanes_idle();
    repeat (8) @(posedge hclk);
    if (txn_issued != txn_count || bus_data >= 0)
      report_error("AHB transfers still outstanding at the end of the run");
    steps::print_cycles();
    $display("run %s: %0d candidates, %0d segments, %0d histogram reads, %0d AHB transfers", test_name, accepted_total,
             segments_total, hist_reads_total, txn_count);
    finish_run();
  end

endmodule
