// Clock gate cell model

// The cells' Liberty models leave the integrated clock gate out, so it is written here.
// The enable latch is open while CLK is low, and SCE forces the gate open.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
