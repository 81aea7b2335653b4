diff -ruN a/rtl/tarpon_ahb_slave.sv b/rtl/tarpon_ahb_slave.sv
--- a/rtl/tarpon_ahb_slave.sv
+++ b/rtl/tarpon_ahb_slave.sv
@@ -32,7 +32,9 @@
   input  logic [3:0]   hist_done,
   input  logic [127:0] hist_count,
 
-  input  logic         compute_in_reset
+  input  logic         compute_in_reset,
+
+  output logic [3:0]   lane_mask
 );
 
   typedef enum logic [3:0] {
@@ -77,6 +79,7 @@
   logic       hist_space;
   logic       page_space;
   logic [3:0] offset;
+  logic       mask_space;
   logic       readable;
   logic       writable;
   logic       access_error;
@@ -89,14 +92,20 @@
   logic [31:0] status;
   logic        unused_bus_bits;
 
+  // Lane mask, release 1.4
+  logic [3:0]  mask_q;
+  logic        mask_write;
+
   // Decode the address phase
   assign take = ahb_hsel & ahb_htrans[1] & ahb_hready & (state_q == IDLE);
   assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
   assign hist_space = ahb_haddr[12];
   assign page_space = ~ahb_haddr[12] & (ahb_haddr[11:8] == 4'd0);
   assign offset = ahb_haddr[5:2];
-  assign readable = hist_space | (page_space & (offset <= 4'd13));
-  assign writable = page_space & (offset <= 4'd6);
+  // The lane mask is offset 14 of lane page 0; the other pages' offset 14 stays unmapped
+  assign mask_space = (ahb_haddr[7:6] == 2'd0) & (offset == 4'd14);
+  assign readable = hist_space | (page_space & ((offset <= 4'd13) | mask_space));
+  assign writable = page_space & ((offset <= 4'd6) | mask_space);
   assign access_error = ~word_access | (ahb_hwrite ? ~writable : ~readable);
   assign lane = hist_space ? ahb_haddr[11:10] : ahb_haddr[7:6];
 
@@ -134,6 +143,7 @@
       4'd11: register_data = {29'd0, lane_active[36:34]};
       4'd12: register_data = {16'd0, lane_active[52:37]};
       4'd13: register_data = {28'd0, lane_active[56:53]};
+      4'd14: register_data = {28'd0, mask_q};
       default: register_data = 32'd0;
     endcase
   end
@@ -319,6 +329,20 @@
     assign hist_shift[index] = hist_shift_q;
   end
 
+  // Write the lane mask in the data phase, at any time and without APPLY. Only lane page 0 decodes offset 14,
+  // so a write with offset 14 in the data phase is a write to the mask.
+  assign mask_write = write_q & (offset_q == 4'd14);
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      mask_q <= 4'd0;
+    end else if (mask_write) begin
+      mask_q <= ahb_hwdata[3:0];
+    end
+  end
+
+  assign lane_mask = mask_q;
+
   // Pack the staging registers for the holding registers
   always_comb begin
     for (int index = 0; index < 4; index++) begin
diff -ruN a/rtl/tarpon_control.sv b/rtl/tarpon_control.sv
--- a/rtl/tarpon_control.sv
+++ b/rtl/tarpon_control.sv
@@ -31,7 +31,9 @@
   output logic [3:0]   hist_cmd_clear,
   output logic [31:0]  hist_cmd_bin,
   input  logic [3:0]   hist_rsp_valid,
-  input  logic [127:0] hist_rsp_data
+  input  logic [127:0] hist_rsp_data,
+
+  output logic [3:0]   lane_mask
 );
 
   logic [2:0]   compute_up_q;
@@ -50,6 +52,7 @@
   logic [7:0]   hist_bin;
   logic [3:0]   hist_idle;
   logic [3:0]   hist_done;
+  logic [3:0]   mask;
 
   // Report a compute reset to hclk
   // The flag stays low three cycles after the reset ends, so even the
@@ -99,7 +102,8 @@
     .hist_idle        (hist_idle),
     .hist_done        (hist_done),
     .hist_count       (hist_rsp_data),
-    .compute_in_reset (compute_in_reset)
+    .compute_in_reset (compute_in_reset),
+    .lane_mask        (mask)
   );
 
   for (genvar lane = 0; lane < 4; lane++) begin : g_lane
@@ -150,6 +154,14 @@
       .cmd_bin          (hist_cmd_bin[8 * lane +: 8]),
       .rsp_valid        (hist_rsp_valid[lane])
     );
+
+    // Carry the lane's mask bit into clk, on the compute reset
+    tarpon_sync u_mask_sync (
+      .clk   (clk),
+      .rst_n (clk_rst_n),
+      .d     (mask[lane]),
+      .q     (lane_mask[lane])
+    );
   end
 
 endmodule
diff -ruN a/rtl/tarpon_sf.sv b/rtl/tarpon_sf.sv
--- a/rtl/tarpon_sf.sv
+++ b/rtl/tarpon_sf.sv
@@ -58,6 +58,9 @@
   logic [31:0]  tile_hist_bin;
   logic [3:0]   tile_hist_valid;
 
+  logic [3:0]   lane_mask;
+  logic [3:0]   fifo_valid;
+
   // Synchronize the compute reset
   tarpon_reset_sync u_reset_sync (
     .clk       (clk),
@@ -95,16 +98,20 @@
     .hist_cmd_clear       (hist_cmd_clear),
     .hist_cmd_bin         (hist_cmd_bin),
     .hist_rsp_valid       (hist_rsp_valid),
-    .hist_rsp_data        (hist_rsp_data)
+    .hist_rsp_data        (hist_rsp_data),
+    .lane_mask            (lane_mask)
   );
 
+  // Discard every candidate taken at a masked lane before its FIFO; cand_ready keeps its meaning
+  assign fifo_valid = cand_valid & ~lane_mask;
+
   // Lane 0
   tarpon_fifo u_fifo0 (
     .clk             (clk),
     .rst_n           (clk_rst_n),
     .scan_en         (scan_en),
     .cand_data       (cand_data[63:0]),
-    .cand_valid      (cand_valid[0]),
+    .cand_valid      (fifo_valid[0]),
     .cand_ready      (cand_ready[0]),
     .lane_configured (lane_cfg_valid[0]),
     .feed_data       (feed_data[63:0]),
@@ -164,7 +171,7 @@
     .rst_n           (clk_rst_n),
     .scan_en         (scan_en),
     .cand_data       (cand_data[127:64]),
-    .cand_valid      (cand_valid[1]),
+    .cand_valid      (fifo_valid[1]),
     .cand_ready      (cand_ready[1]),
     .lane_configured (lane_cfg_valid[1]),
     .feed_data       (feed_data[127:64]),
@@ -224,7 +231,7 @@
     .rst_n           (clk_rst_n),
     .scan_en         (scan_en),
     .cand_data       (cand_data[191:128]),
-    .cand_valid      (cand_valid[2]),
+    .cand_valid      (fifo_valid[2]),
     .cand_ready      (cand_ready[2]),
     .lane_configured (lane_cfg_valid[2]),
     .feed_data       (feed_data[191:128]),
@@ -284,7 +291,7 @@
     .rst_n           (clk_rst_n),
     .scan_en         (scan_en),
     .cand_data       (cand_data[255:192]),
-    .cand_valid      (cand_valid[3]),
+    .cand_valid      (fifo_valid[3]),
     .cand_ready      (cand_ready[3]),
     .lane_configured (lane_cfg_valid[3]),
     .feed_data       (feed_data[255:192]),
diff -ruN a/tb/tarpon_sf_tb.sv b/tb/tarpon_sf_tb.sv
--- a/tb/tarpon_sf_tb.sv
+++ b/tb/tarpon_sf_tb.sv
@@ -16,11 +16,15 @@
   localparam int HANG_HCLK = 2000;
   localparam int MAX_ERRORS = 12;
   localparam int STEADY_MARGIN = 64;
+  localparam int MASK_CYCLES = 4;
+  localparam real WINDOW_MARGIN = 0.2;
+  localparam int SEGMENT_NEUTRAL = 7;
 
   // register map
   localparam logic [12:0] REG_CONTROL = 13'h018;
   localparam logic [12:0] REG_STATUS = 13'h01C;
   localparam logic [12:0] REG_ACTIVE = 13'h020;
+  localparam logic [12:0] REG_MASK = 13'h038;
   localparam logic [12:0] LANE_PAGE = 13'h040;
   localparam logic [12:0] HIST_BASE = 13'h1000;
   localparam logic [12:0] HIST_PAGE = 13'h0400;
@@ -452,6 +456,41 @@
   always @(negedge rst_n)
     compute_reset_fell = 1;
 
+  // Mask windows. A lane with a plan sends its lines in segments: segment s after window s-1 has closed and
+  // before window s opens. Inside a window it sends neutral lines, which leave no trace taken or discarded.
+  int neutral_list [LANES][$];
+  bit plan_on [LANES];
+  real window_start [$];
+  real window_end [$];
+  real line_taken [MAX_LINES];
+  real clk_edge_time = 0.0;
+  real clk_step = 8.3167;
+  real hclk_step = 13.333;
+  logic [3:0] mask_expected = '0;
+
+  function automatic int line_segment(int line);
+    return int'(cand_words[line][70:68]);
+  endfunction
+
+  function automatic bit segment_open(int segment, real take);
+    if (segment > 0 && (window_end.size() < segment || take <= window_end[segment - 1] + WINDOW_MARGIN))
+      return 0;
+    if (window_start.size() > segment && take >= window_start[segment] - WINDOW_MARGIN)
+      return 0;
+    return 1;
+  endfunction
+
+  // Offer the lane's next line if its segment is open at the next edge, else a neutral line, else nothing
+  function automatic bit plan_offer(int lane, real take);
+    if (segment_open(line_segment(lane_list[lane][lane_next[lane]]), take))
+      return 1;
+    if (neutral_list[lane].size() == 0)
+      return 0;
+    lane_list[lane].insert(lane_next[lane], neutral_list[lane].pop_front());
+    lane_limit[lane]++;
+    return 1;
+  endfunction
+
   function automatic void hist_forget(int lane);
     update_bin[lane].delete();
     update_time[lane].delete();
@@ -465,6 +504,9 @@
     int accepts;
     in_reset = rst_n !== 1'b1 || compute_reset_fell;
     compute_reset_fell = 0;
+    if (clk_edge_time > 0.0)
+      clk_step = $realtime - clk_edge_time;
+    clk_edge_time = $realtime;
     if (in_reset)
       edges_out_of_reset = 0;
     else if (edges_out_of_reset < 1000)
@@ -537,6 +579,7 @@
         end else begin
           int line;
           line = lane_list[k][lane_next[k]];
+          line_taken[line] = $realtime;
           lane_next[k]++;
           if (lane_first_accept[k] < 0)
             lane_first_accept[k] = cycle;
@@ -565,8 +608,11 @@
 
       // next offer
       if (lane_mode[k] != MODE_STOP && lane_next[k] < lane_limit[k]) begin
-        if (!lane_offer[k] || taken)
+        if (!lane_offer[k] || taken) begin
           lane_offer[k] = lane_mode[k] == MODE_FULL || random_below(100) >= lane_gap_percent[k];
+          if (lane_offer[k] && plan_on[k])
+            lane_offer[k] = plan_offer(k, $realtime + clk_step);
+        end
       end else begin
         lane_offer[k] = 0;
       end
@@ -741,9 +787,20 @@
       for (int k = 0; k < LANES; k++) begin
         lane_mode[k] = MODE_STOP;
         lane_list[k].delete();
+        neutral_list[k].delete();
+        plan_on[k] = 0;
+      end
+      window_start.delete();
+      window_end.delete();
+      for (int i = phase_start[phase]; i < phase_start[phase + 1]; i++) begin
+        int lane;
+        lane = int'(cand_words[i][67:64]);
+        if (line_segment(i) == SEGMENT_NEUTRAL)
+          neutral_list[lane].push_back(i);
+        else
+          lane_list[lane].push_back(i);
+        plan_on[lane] |= line_segment(i) != 0;
       end
-      for (int i = phase_start[phase]; i < phase_start[phase + 1]; i++)
-        lane_list[int'(cand_words[i][67:64])].push_back(i);
       for (int k = 0; k < LANES; k++) begin
         int best;
         foreach (counts[b])
@@ -1687,11 +1744,163 @@
       end
     endtask
 
+    // lane mask
+    static function automatic logic [3:0] phase_mask(int phase);
+      logic [3:0] mask;
+      mask = '0;
+      for (int i = phase_start[phase]; i < phase_start[phase + 1]; i++)
+        if (cand_words[i][71] && line_segment(i) != SEGMENT_NEUTRAL)
+          mask[cand_words[i][65:64]] = 1'b1;
+      return mask;
+    endfunction
+
+    static function automatic int segment_left(int lane, int segment);
+      int left;
+      left = 0;
+      for (int j = lane_next[lane]; j < lane_list[lane].size(); j++)
+        left += line_segment(lane_list[lane][j]) == segment;
+      return left;
+    endfunction
+
+    static task automatic wait_segment_left(input int lane, input int segment, input int count);
+      int start;
+      start = cycle;
+      while (segment_left(lane, segment) > count) begin
+        if (cycle - start > 4000)
+          fatal($sformatf("lane %0d: segment %0d of its lines is not being taken", lane, segment));
+        @(posedge clk);
+      end
+    endtask
+
+    static task automatic mask_write(input logic [31:0] value, input string what);
+      int id;
+      int slot;
+      ahb_transfer(id, 1'b1, REG_MASK, value, SIZE_WORD, TRANS_NONSEQ, 1'b1);
+      slot = id % SLOTS;
+      if (txn_resp[slot] !== 1'b0 || txn_waits[slot] != 0)
+        report_error($sformatf("%s: MASK write of 0x%08h answered resp %b after %0d wait states, expected OKAY at once",
+                               what, value, txn_resp[slot], txn_waits[slot]));
+      mask_expected = value[3:0];
+    endtask
+
+    // Time the MASK write so that its data phase starts just after the lane takes the segment's last line. A
+    // transfer submitted just after an hclk edge is driven at the next edge and taken one cycle later.
+    static task automatic mask_write_timed(input int lane, input int segment, input logic [31:0] value);
+      int id;
+      int slot;
+      real last_take;
+      real data_start;
+      wait_segment_left(lane, segment, 24);
+      forever begin
+        @(posedge hclk);
+        #(0.1);
+        last_take = clk_edge_time + clk_step * segment_left(lane, segment);
+        data_start = $realtime - 0.1 + 2.0 * hclk_step;
+        if (data_start > last_take + WINDOW_MARGIN)
+          break;
+      end
+      window_start.push_back(data_start);
+      window_end.push_back(data_start + hclk_step + MASK_CYCLES * clk_step);
+      ahb_transfer(id, 1'b1, REG_MASK, value, SIZE_WORD, TRANS_NONSEQ, 1'b1);
+      slot = id % SLOTS;
+      if (txn_resp[slot] !== 1'b0 || txn_waits[slot] != 0)
+        report_error($sformatf("MASK write of 0x%08h answered resp %b after %0d wait states, expected OKAY at once",
+                               value, txn_resp[slot], txn_waits[slot]));
+      if (txn_taken[slot] < data_start - 0.01 || txn_taken[slot] > data_start + 0.01
+          || txn_ended[slot] > data_start + hclk_step + 0.01)
+        report_error($sformatf("MASK write ran from %0.3f to %0.3f ns, planned for %0.3f to %0.3f ns", txn_taken[slot],
+                               txn_ended[slot], data_start, data_start + hclk_step));
+      mask_expected = value[3:0];
+      $display("run %s: MASK 0x%0h written at cycle %0d, lane %0d's window %0d from %0.3f to %0.3f ns", test_name,
+               value[3:0], cycle, lane, window_start.size() - 1, data_start, window_end[window_end.size() - 1]);
+    endtask
+
+    // Assert hresetn alone between two clk edges, just after the lane takes the segment's last line, and read
+    // MASK in the first hclk cycle after the release
+    static task automatic fabric_reset_timed(input int lane, input int segment);
+      int id;
+      int slot;
+      real last_take;
+      real reset_time;
+      wait_segment_left(lane, segment, 12);
+      @(posedge clk);
+      #(0.1);
+      last_take = clk_edge_time + clk_step * segment_left(lane, segment);
+      reset_time = last_take + (0.2 + random_below(600) / 1000.0) * clk_step;
+      window_start.push_back(reset_time);
+      window_end.push_back(reset_time + MASK_CYCLES * clk_step);
+      #(reset_time - $realtime);
+      hresetn <= 1'b0;
+      $display("run %s: hresetn low at cycle %0d with MASK 0x%0h, lane %0d's window %0d from %0.3f to %0.3f ns",
+               test_name, cycle, mask_expected, lane, window_start.size() - 1, reset_time,
+               window_end[window_end.size() - 1]);
+      repeat (2 + random_below(4)) @(posedge hclk);
+      ahb_submit(id, 1'b0, REG_MASK, 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
+      slot = id % SLOTS;
+      release_fabric_reset();
+      ahb_wait(id);
+      mask_expected = '0;
+      if (txn_taken[slot] > fabric_release_time + 1.01 * hclk_period)
+        report_error($sformatf("MASK read after the fabric reset taken at %0.3f ns, released at %0.3f ns",
+                               txn_taken[slot], fabric_release_time));
+      if (txn_resp[slot] !== 1'b0 || txn_rdata[slot] !== 32'd0)
+        report_error($sformatf("MASK read in the first hclk cycle after hresetn: resp %b, 0x%08h, expected 0",
+                               txn_resp[slot], txn_rdata[slot]));
+    endtask
+
+    // Check every line against the windows, and that the segment's last line came at most two clk cycles
+    // before each window and the next segment's first line at the first edge after it
+    static task automatic check_plan(input int lane);
+      for (int w = 0; w < window_start.size(); w++) begin
+        real last_before;
+        real first_after;
+        int neutral_taken;
+        last_before = -1.0;
+        first_after = -1.0;
+        neutral_taken = 0;
+        for (int j = 0; j < lane_next[lane]; j++) begin
+          int line;
+          int segment;
+          real taken;
+          line = lane_list[lane][j];
+          segment = line_segment(line);
+          taken = line_taken[line];
+          if (segment == SEGMENT_NEUTRAL) begin
+            neutral_taken += taken >= window_start[w] && taken <= window_end[w];
+          end else if (segment == w) begin
+            if (taken >= window_start[w])
+              report_error($sformatf("lane %0d: line %0d of segment %0d taken at %0.3f ns, inside window %0d", lane,
+                                     line, segment, taken, w));
+            last_before = taken > last_before ? taken : last_before;
+          end else if (segment == w + 1) begin
+            if (taken <= window_end[w])
+              report_error($sformatf("lane %0d: line %0d of segment %0d taken at %0.3f ns, inside window %0d", lane,
+                                     line, segment, taken, w));
+            first_after = first_after < 0.0 || taken < first_after ? taken : first_after;
+          end
+        end
+        if (last_before < 0.0 || first_after < 0.0 || window_start[w] - last_before > 2.0 * clk_step + WINDOW_MARGIN
+            || first_after - window_end[w] > clk_step + WINDOW_MARGIN)
+          report_error($sformatf("lane %0d: window %0d's edges not probed (lines at %0.3f and %0.3f ns)", lane, w,
+                                 last_before, first_after));
+        $display("run %s: window %0d, last line %0.2f ns before it, first %0.2f ns after it, %0d neutral lines in it",
+                 test_name, w, window_start[w] - last_before, first_after - window_end[w], neutral_taken);
+      end
+    endtask
+
+    static task automatic read_mask_lanes(input logic [3:0] mask, input string what);
+      for (int k = 0; k < LANES; k++)
+        if (mask[k])
+          for (int b = 124; b <= 132; b++)
+            hist_read(k, b, what);
+    endtask
+
     static task automatic run_registers();
       int id;
       int first;
       logic [31:0] value;
       logic [31:0] written [LANES][6];
+      load_case("lane_mask");
       other_waits_on = 1;
       bring_up();
       deadline = $realtime + 2.0e5;
@@ -1705,6 +1914,7 @@
         for (int j = 0; j < 3; j++)
           hist_read(k, random_below(256), "idle read after reset");
       end
+      reg_expect(REG_MASK, 32'd0, "MASK");
       $display("run %s: defaults checked", test_name);
 
       // readback masks
@@ -1718,6 +1928,20 @@
           reg_write(field_reg(k, f), written[k][f]);
           written[k][f] &= field_mask(f);
         end
+
+      // MASK takes four bits at once, without APPLY, and a staging write leaves it alone
+      mask_write(32'hFFFF_FFFF, "all ones");
+      reg_expect(REG_MASK, 32'hF, "MASK after writing all ones");
+      mask_write(32'd0, "zero");
+      reg_expect(REG_MASK, 32'd0, "MASK after writing zero");
+      mask_write((random32() & 32'hFFFF_FFF0) | {28'd0, ~written[0][0][3:0]}, "random");
+      reg_expect(REG_MASK, {28'd0, mask_expected}, "MASK after a random write");
+      reg_write(field_reg(0, 0), written[0][0]);
+      reg_expect(REG_MASK, {28'd0, mask_expected}, "MASK after a WINDOW write");
+      for (int k = 0; k < LANES; k++) begin
+        reg_expect(lane_reg(k, REG_STATUS), CONFIGURED, "STATUS after MASK writes");
+        reg_expect(lane_reg(k, REG_CONTROL), 32'd0, "CONTROL after MASK writes");
+      end
       for (int k = 0; k < LANES; k++)
         for (int f = 0; f < 6; f++)
           reg_expect(field_reg(k, f), written[k][f], $sformatf("%s of lane %0d", field_name(f), k));
@@ -1725,7 +1949,12 @@
 
       // erroneous accesses change nothing
       for (int k = 0; k < LANES; k++) begin
-        expect_error(1'b0, lane_reg(k, 13'h038), SIZE_WORD, "unmapped");
+        if (k == 0) begin
+          reg_expect(REG_MASK, {28'd0, mask_expected}, "MASK among erroneous accesses");
+        end else begin
+          expect_error(1'b0, lane_reg(k, REG_MASK), SIZE_WORD, "unmapped");
+          expect_error(1'b1, lane_reg(k, REG_MASK), SIZE_WORD, "unmapped");
+        end
         expect_error(1'b1, lane_reg(k, 13'h03C), SIZE_WORD, "unmapped");
         expect_error(1'b1, lane_reg(k, REG_STATUS), SIZE_WORD, "write to STATUS");
         for (int f = 0; f < 6; f++)
@@ -1748,6 +1977,13 @@
         expect_error(1'b1, lane_reg(k, REG_CONTROL), 3'd0, "byte CONTROL write");
         expect_error(1'b1, lane_reg(k, REG_CONTROL) + 13'd1, SIZE_WORD, "unaligned CONTROL write");
       end
+      expect_error(1'b1, REG_MASK, 3'd0, "byte MASK write");
+      expect_error(1'b1, REG_MASK + 13'd2, 3'd1, "halfword MASK write");
+      expect_error(1'b1, REG_MASK + 13'd1 + 13'(random_below(3)), SIZE_WORD, "unaligned MASK write");
+      expect_error(1'b1, REG_MASK, 3'd3, "doubleword MASK write");
+      expect_error(1'b0, REG_MASK, 3'd0, "byte MASK read");
+      expect_error(1'b0, REG_MASK + 13'd2, 3'd1, "halfword MASK read");
+      expect_error(1'b0, REG_MASK + 13'd1 + 13'(random_below(3)), SIZE_WORD, "unaligned MASK read");
       expect_error(1'b0, 13'h100, SIZE_WORD, "unmapped");
       expect_error(1'b1, 13'h104, SIZE_WORD, "unmapped");
       expect_error(1'b0, 13'hFFC, SIZE_WORD, "unmapped");
@@ -1760,6 +1996,7 @@
         check_fields(k, 1'b1, 0, 1'b1, "ACTIVE after erroneous accesses");
         reg_expect(lane_reg(k, REG_STATUS), CONFIGURED, "STATUS after erroneous accesses");
       end
+      reg_expect(REG_MASK, {28'd0, mask_expected}, "MASK after erroneous accesses");
       $display("run %s: erroneous accesses checked", test_name);
 
       // IDLE and BUSY transfers, and transfers with hsel low, write nothing
@@ -1806,6 +2043,27 @@
       written[0][0] = 32'h155;
       written[0][1] = 32'h1234;
       written[0][2] = 32'h5A;
+
+      // MASK: IDLE, BUSY and unselected writes change nothing, and a read right behind a write sees it
+      first = txn_count;
+      ahb_submit(id, 1'b1, REG_MASK, {28'd0, ~mask_expected}, SIZE_WORD, TRANS_IDLE, 1'b1);
+      ahb_submit(id, 1'b1, REG_MASK, {28'd0, ~mask_expected}, SIZE_WORD, TRANS_BUSY, 1'b1);
+      ahb_submit(id, 1'b1, REG_MASK, {28'd0, ~mask_expected}, SIZE_WORD, TRANS_NONSEQ, 1'b0);
+      ahb_submit(id, 1'b0, REG_MASK, 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
+      ahb_submit(id, 1'b1, REG_MASK, 32'h9, SIZE_WORD, TRANS_NONSEQ, 1'b1);
+      ahb_submit(id, 1'b0, REG_MASK, 32'd0, SIZE_WORD, TRANS_SEQ, 1'b1);
+      ahb_submit(id, 1'b1, REG_MASK, 32'hA5A5_A5A6, SIZE_WORD, TRANS_NONSEQ, 1'b1);
+      ahb_submit(id, 1'b0, REG_MASK, 32'd0, SIZE_WORD, TRANS_NONSEQ, 1'b1);
+      wait_ids(first, id);
+      if (txn_rdata[(first + 3) % SLOTS] !== {28'd0, mask_expected} || txn_rdata[(first + 5) % SLOTS] !== 32'h9
+          || txn_rdata[(first + 7) % SLOTS] !== 32'h6)
+        report_error($sformatf("MASK reads 0x%0h 0x%0h 0x%0h around IDLE, BUSY and pipelined writes, not 0x%0h 0x9 0x6",
+                               txn_rdata[(first + 3) % SLOTS], txn_rdata[(first + 5) % SLOTS],
+                               txn_rdata[(first + 7) % SLOTS], mask_expected));
+      for (int i = first + 3; i <= id; i++)
+        if (txn_resp[i % SLOTS] !== 1'b0)
+          report_error($sformatf("MASK transfer %0d of the pipelined sequence answered ERROR", i - first));
+      mask_write(32'd0, "before traffic");
       $display("run %s: IDLE, BUSY, unselected and pipelined transfers checked", test_name);
 
       // write LOAD_T alone, which starts nothing, then every bit, which applies and clears
@@ -1821,6 +2079,87 @@
         hist_read(k, 128, "read after APPLY with CLEAR");
       end
       $display("run %s: CONTROL checked", test_name);
+
+      // Lane mask in traffic. A configured tile takes a candidate every cycle, so the FIFO never fills at the
+      // ports and no test here can reach a full FIFO.
+      begin
+        int lane;
+        logic [3:0] bit_mask;
+        real first_edge;
+        @(posedge hclk);
+        first_edge = $realtime;
+        @(posedge hclk);
+        hclk_step = $realtime - first_edge;
+        configure_lanes(0, 32'd0);
+        start_phase(0, MODE_FULL, 0);
+        lane = -1;
+        for (int k = 0; k < LANES; k++)
+          if (plan_on[k])
+            lane = k;
+        bit_mask = phase_mask(0);
+        if (lane < 0 || bit_mask != 4'(1 << lane) || neutral_list[lane].size() == 0)
+          fatal($sformatf("case %s: phase 0 has no lane with segments and neutral lines (mask 0x%0h)", case_name,
+                          bit_mask));
+        $display("run %s: lane %0d at full rate, masked, cleared, masked again and unmasked by hresetn", test_name,
+                 lane);
+
+        // Mask the lane with candidates in its FIFO and tile, clear it, mask it again, then reset the fabric
+        mask_write_timed(lane, 0, (random32() & 32'hFFFF_FFF0) | 32'(bit_mask));
+        reg_expect(REG_MASK, 32'(bit_mask), "MASK with one lane masked");
+        mask_write_timed(lane, 1, 32'd0);
+        mask_write_timed(lane, 2, 32'(bit_mask));
+        fabric_reset_timed(lane, 3);
+        wait_lanes_idle();
+        check_plan(lane);
+        check_hist_idle(1'b0);
+        read_mask_lanes(bit_mask, "read of the masked lane");
+      end
+
+      // Compute resets, each with MASK written in the first hclk cycle after the release while cand_ready is
+      // low. The last keeps the value written before the reset, and MASK is only read after it.
+      for (int p = 1; p < phase_count && !finished; p++) begin
+        logic [3:0] value;
+        bit kept;
+        real release_time;
+        value = phase_mask(p);
+        kept = p == phase_count - 1;
+        wait_lanes_idle();
+        for (int k = 0; k < LANES; k++)
+          write_staging(k, p);
+        if (kept)
+          mask_write(32'(value), "before a compute reset");
+        rst_n = 1'b0;
+        repeat (2 + random_below(4)) @(posedge clk);
+        reg_expect(REG_MASK, {28'd0, mask_expected}, "MASK in a compute reset");
+        @(posedge hclk);
+        #1;
+        ahb_submit(id, !kept, REG_MASK, (random32() & 32'hFFFF_FFF0) | 32'(value), SIZE_WORD, TRANS_NONSEQ, 1'b1);
+        @(posedge hclk);
+        #(0.5 + random_below(1000) * (hclk_step - 1.0) / 1000.0);
+        rst_n = 1'b1;
+        release_time = $realtime;
+        ahb_wait(id);
+        if (txn_taken[id % SLOTS] < release_time || txn_taken[id % SLOTS] > release_time + hclk_step + 0.01)
+          report_error($sformatf("MASK access at %0.3f ns, not in the first hclk cycle after %0.3f ns",
+                                 txn_taken[id % SLOTS], release_time));
+        if (txn_resp[id % SLOTS] !== 1'b0 || txn_waits[id % SLOTS] != int'(kept)
+            || (kept && txn_rdata[id % SLOTS] !== 32'(value)))
+          report_error($sformatf("MASK %s after a compute reset: resp %b, 0x%08h after %0d wait states", kept
+                                 ? string'("read") : string'("write"), txn_resp[id % SLOTS], txn_rdata[id % SLOTS],
+                                 txn_waits[id % SLOTS]));
+        if (cand_ready !== 4'd0)
+          report_error($sformatf("cand_ready is %b when the MASK access after a compute reset ends", cand_ready));
+        mask_expected = value;
+        $display("run %s: phase %0d after a compute reset with MASK 0x%0h %s", test_name, p, value,
+                 kept ? string'("kept through it") : string'("written after it"));
+        pulled_config(p);
+        start_phase(p, MODE_FULL, 0);
+        wait_lanes_idle();
+        check_hist_idle(1'b0);
+        read_mask_lanes(value, "read of a masked lane");
+      end
+      reg_expect(REG_MASK, {28'd0, mask_expected}, "MASK at the end");
+      $display("run %s: lane mask checked", test_name);
     endtask
   endclass
 
