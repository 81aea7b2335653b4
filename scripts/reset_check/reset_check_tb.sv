// Reset check bench

`timescale 1ns/1ps

module reset_check_tb;

  localparam real CLK_PERIOD = 8.3167;
  localparam real HCLK_PERIOD = 13.333;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int LAND_LIMIT_HCLK = 400;
  localparam int HOLD_CYCLES = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  wire [23:0] scan_out;
  wire [3:0] cand_ready;
  wire [223:0] seg_data;
  wire [3:0] seg_valid;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // Hold the bus idle and the candidate inputs low
  tarpon_sf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out),
    .cand_data     (256'd0),
    .cand_valid    (4'd0),
    .cand_ready    (cand_ready),
    .seg_data      (seg_data),
    .seg_valid     (seg_valid),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (13'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  localparam int OUTPUTS = 7;
  localparam string NAMES [OUTPUTS] = '{
    "cand_ready", "seg_valid", "ahb_hreadyout", "ahb_hresp", "seg_data", "ahb_hrdata", "scan_out"
  };

  // Sample every output on both clocks once checking starts
  bit checking = 1'b0;
  bit [OUTPUTS-1:0] unknown_seen = '0;
  realtime first_unknown [OUTPUTS];

  function automatic bit [OUTPUTS-1:0] unknown_now();
    return {$isunknown(scan_out), $isunknown(ahb_hrdata), $isunknown(seg_data), $isunknown(ahb_hresp),
            $isunknown(ahb_hreadyout), $isunknown(seg_valid), $isunknown(cand_ready)};
  endfunction

  task automatic sample();
    bit [OUTPUTS-1:0] unknown;
    if (!checking)
      return;
    unknown = unknown_now();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] && !unknown_seen[index]) begin
        unknown_seen[index] = 1'b1;
        first_unknown[index] = $realtime;
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge hclk) sample();

  function automatic string value_of(int index);
    case (index)
      0: return $sformatf("%b", cand_ready);
      1: return $sformatf("%b", seg_valid);
      2: return $sformatf("%b", ahb_hreadyout);
      3: return $sformatf("%b", ahb_hresp);
      4: return $sformatf("%h", seg_data);
      5: return $sformatf("%h", ahb_hrdata);
      default: return $sformatf("%h", scan_out);
    endcase
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  initial begin
    int waited;
    bit landed;

    // Assert both resets with the clocks running
    // They start high, so that the first edge is seen as an assertion.
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("reset_check: both resets asserted");
    repeat (RESET_CYCLES) @(posedge hclk);

    // Release the fabric reset on an hclk edge and the compute reset at any time
    @(posedge hclk);
    #1 hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_check: resets released at %0.1f ns", $realtime);

    // Check from the end of the compute reset synchronizer on
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    $display("reset_check: checking outputs from %0.1f ns", $realtime);

    // Wait for the configuration pull of every lane
    waited = 0;
    landed = 1'b0;
    while (waited < LAND_LIMIT_HCLK) begin
      @(posedge hclk);
      waited++;
      if (dut.lane_cfg_valid === 4'hF) begin
        landed = 1'b1;
        break;
      end
    end
    if (landed)
      $display("reset_check: configuration pull landed in every lane at %0.1f ns", $realtime);
    else
      $display("reset_check: configuration pull had not landed after %0d hclk cycles (lane_cfg_valid %b)",
               LAND_LIMIT_HCLK, dut.lane_cfg_valid);

    // Keep idling, then report each output
    repeat (HOLD_CYCLES) @(posedge clk);
    @(negedge clk);
    sample();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_seen[index])
        $display("reset_check:   %s %s FAIL (unknown at %0.1f ns)", padded(NAMES[index], 14), padded(value_of(index), 56),
                 first_unknown[index]);
      else
        $display("reset_check:   %s %s PASS", padded(NAMES[index], 14), padded(value_of(index), 56));
    end
    if (landed && unknown_seen == '0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL");
    $finish;
  end

endmodule
