# Control-bit change at the bus slave, the rehearsal of the metal-only ECO
# A new hclk register bit takes ahb_hwdata[16] through a spare buffer and the group's delay cell, and a
# two-flop synchronizer carries it into clk. Nothing reads the last stage, so the function stays as it is.

# Turn on one spare clock gate of each clock near the bus slave
enable spare_clock_gate_hclk0
enable spare_clock_gate_clk2

# Buffer the bus bit into the new hclk flop, which the fabric reset already resets
# The spare flop's clock comes late through its gate's planned tree, so the delay cell holds the bit.
gate bit_buffer buf near=spare_clock_gate_hclk0 A=ahb_hwdata[16] X=eco_bit
gate bit_hold dlygate4sd3 near=bit_buffer A=eco_bit X=eco_bit_held
gate bit_flop flop near=bit_hold clock=spare_clock_gate_hclk0 D=eco_bit_held Q=eco_bit_stage1

# Synchronize it into clk, both stages on the compute reset already
gate sync_stage1 flop near=bit_flop clock=spare_clock_gate_clk2 D=eco_bit_stage1 Q=eco_bit_stage2
gate sync_stage2 flop near=sync_stage1 clock=spare_clock_gate_clk2_clock_tree_0_0 D=eco_bit_stage2

# Keep the clock power of the two spare gates to the flops that the change uses
# Each gate feeds two leaf buffers. The change uses flops of the first leaf of each, so the second leaf takes its
# input from a tie-low and the unused flops of the first leaf stop as well.
unclock spare_clock_gate_hclk0_clock_tree_0_0_net
unclock spare_clock_gate_clk2_clock_tree_0_0_net
stop spare_clock_gate_hclk0_clock_tree_0_1
stop spare_clock_gate_clk2_clock_tree_0_1
