# Control-bit change at the bus slave, the rehearsal of the metal-only ECO
# A new hclk register bit takes ahb_hwdata[16] through a spare buffer, and a two-flop synchronizer carries it
# into clk. Nothing reads the last stage yet, so the function is unchanged.

# Turn on the spare clock gates of the three flops, each from the tie-high of a group beside it
net eco_hclk_on
connect spare_g27_tiehi0 L_HI eco_hclk_on
disconnect spare_clock_gate_hclk0 GATE
connect spare_clock_gate_hclk0 GATE eco_hclk_on
net eco_clk_on
connect spare_g22_tiehi0 L_HI eco_clk_on
disconnect spare_clock_gate_clk0 GATE
connect spare_clock_gate_clk0 GATE eco_clk_on

# Buffer the bus bit into the new hclk flop, which hresetn already resets
# The spare flop's clock comes late through its gate's planned tree, so the group's delay cell holds the bit.
disconnect spare_g02_buf_0 A
connect spare_g02_buf_0 A ahb_hwdata[16]
net eco_bit
connect spare_g02_buf_0 X eco_bit
disconnect spare_g02_dlygate4sd3_0 A
connect spare_g02_dlygate4sd3_0 A eco_bit
net eco_bit_held
connect spare_g02_dlygate4sd3_0 X eco_bit_held
disconnect spare_g02_hclk_flop0 D
connect spare_g02_hclk_flop0 D eco_bit_held

# Synchronize it into clk, both stages on the compute reset already
net eco_bit_stage1
connect spare_g02_hclk_flop0 Q eco_bit_stage1
disconnect spare_g02_clk_flop0 D
connect spare_g02_clk_flop0 D eco_bit_stage1
net eco_bit_stage2
connect spare_g02_clk_flop0 Q eco_bit_stage2
disconnect spare_g00_clk_flop0 D
connect spare_g00_clk_flop0 D eco_bit_stage2
