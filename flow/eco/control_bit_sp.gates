# Control-bit change at the bus slave of Tarpon-SF-SP, the rehearsal of the metal-only ECO
# The change is that of flow/eco/control_bit.gates on the derivative's spares. Its spare clock gate clk2 stands
# about 1.1 mm from the bus slave, so the synchronizer takes clk1, whose second leaf serves the bit flop's
# group. That gate has three leaf buffers, so two of them stop.

# Turn on one spare clock gate of each clock near the bus slave
enable spare_clock_gate_hclk0
enable spare_clock_gate_clk1

# Buffer the bus bit into the new hclk flop, which the fabric reset already resets
# The spare flop's clock comes late through its gate's planned tree, so the delay cell holds the bit.
gate bit_buffer buf near=spare_clock_gate_hclk0 A=ahb_hwdata[16] X=eco_bit
gate bit_hold dlygate4sd3 near=bit_buffer A=eco_bit X=eco_bit_held
gate bit_flop flop near=bit_hold clock=spare_clock_gate_hclk0 D=eco_bit_held Q=eco_bit_stage1

# Synchronize it into clk, both stages on the compute reset already
gate sync_stage1 flop near=bit_flop clock=spare_clock_gate_clk1_clock_tree_0_1 D=eco_bit_stage1 Q=eco_bit_stage2
gate sync_stage2 flop near=sync_stage1 clock=spare_clock_gate_clk1_clock_tree_0_1 D=eco_bit_stage2

# Keep the clock power of the two spare gates to the flops that the change uses
# The change uses flops of the first hclk leaf and the second clk leaf, so the other leaves take their input
# from a tie-low and the unused flops of the used leaves stop as well.
unclock spare_clock_gate_hclk0_clock_tree_0_0_net
unclock spare_clock_gate_clk1_clock_tree_0_1_net
stop spare_clock_gate_hclk0_clock_tree_0_1
stop spare_clock_gate_clk1_clock_tree_0_0
stop spare_clock_gate_clk1_clock_tree_0_2
