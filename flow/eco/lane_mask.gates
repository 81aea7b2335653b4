# Lane mask of release 1.4 on the spare cells of the release 1.3 top
# gate ROLE KIND near=PLACE [clock=SPARE_GATE] [name=NEW_NAME] PIN=SIGNAL ...: the nearest free spare of KIND
# enable SPARE_GATE: the gate's enable moves to the nearest free tie-high
# rewire CELL/PIN SIGNAL: an existing input moves to another signal
# @CELL/PIN is the net on an existing pin, low leaves an input on its tie-low, other names are new nets

# Turn on one spare clock gate of each clock at the bus slave
enable spare_clock_gate_hclk0
enable spare_clock_gate_clk1

# Decode lane page 0, offset 14 in the address phase (ahb_haddr[7:2] = 001110)
gate page_zero nor2 near=_22001_ A=@rebuffer1940/X B=@rebuffer1939/X Y=eco_page_zero
gate offset_53 nand2 near=_22001_ A=@rebuffer1938/X B=@rebuffer1936/X Y=eco_offset_53_n
gate offset_532 nor2 near=_22001_ A=eco_offset_53_n B=@rebuffer1935/X Y=eco_offset_532
gate mask_hit nand2 near=_22001_ A=eco_offset_532 B=eco_page_zero Y=eco_mask_hit_n
gate mask_space mux2 near=_22001_ S=eco_mask_hit_n A0=@rebuffer1937/X A1=low X=eco_mask_space

# Show the slave's access decode offset 4 in its place, which is readable, writable and not CONTROL
gate decode_haddr5 xor2 near=_21982_ A=@rebuffer1938/X B=eco_mask_space X=eco_decode_haddr5
gate decode_haddr3 xor2 near=_21983_ A=@rebuffer1936/X B=eco_mask_space X=eco_decode_haddr3
rewire _21982_/A eco_decode_haddr5
rewire _21987_/A eco_decode_haddr5
rewire _22001_/B eco_decode_haddr5
rewire _21983_/A eco_decode_haddr3

# Write strobe in the data phase: write_q with offset 14
gate word_32 nand2 near=u_control.u_ahb_slave.word_q\[3\]$_DFFE_PN0P_+u_control.u_ahb_slave.word_q\[2\]$_DFFE_PN0P_ A=@u_control.u_ahb_slave.word_q\[3\]$_DFFE_PN0P_/Q B=@u_control.u_ahb_slave.word_q\[2\]$_DFFE_PN0P_/Q Y=eco_word_32_n
gate write_1 nand2 near=u_control.u_ahb_slave.word_q\[1\]$_DFFE_PN0P_+u_control.u_ahb_slave.write_q$_DFF_PN0_ A=@u_control.u_ahb_slave.word_q\[1\]$_DFFE_PN0P_/Q B=@u_control.u_ahb_slave.write_q$_DFF_PN0_/Q Y=eco_write_1_n
gate write_321 nor2 near=write_1 A=eco_word_32_n B=eco_write_1_n Y=eco_write_321
gate mask_write mux2 near=u_control.u_ahb_slave.word_q\[0\]$_DFFE_PN0P_ S=@u_control.u_ahb_slave.word_q\[0\]$_DFFE_PN0P_/Q A0=eco_write_321 A1=low X=eco_mask_write

# Read select: READ state, settled, offset 14
gate state_32 nor2 near=u_control.u_ahb_slave.state_q\[3\]$_DFF_PN0_ A=@u_control.u_ahb_slave.state_q\[3\]$_DFF_PN0_/Q B=@u_control.u_ahb_slave.state_q\[2\]$_DFF_PN0_/Q Y=eco_state_32_low
gate read_settled nand2 near=u_control.u_ahb_slave.state_q\[0\]$_DFF_PN0_ A=@u_control.u_ahb_slave.state_q\[0\]$_DFF_PN0_/Q B=@u_control.u_ahb_slave.settle_q\[1\]$_DFF_PN0_/Q Y=eco_read_settled_n
gate state_read nor2 near=u_control.u_ahb_slave.state_q\[1\]$_DFF_PN0_ A=eco_read_settled_n B=@u_control.u_ahb_slave.state_q\[1\]$_DFF_PN0_/Q Y=eco_state_read
gate read_ready nand2 near=state_read A=eco_state_32_low B=eco_state_read Y=eco_read_n
gate read_32 nor2 near=880,200 A=eco_read_n B=eco_word_32_n Y=eco_read_32
gate read_321 nand2 near=880,200 A=eco_read_32 B=@u_control.u_ahb_slave.word_q\[1\]$_DFFE_PN0P_/Q Y=eco_read_321_n
gate mask_read nor2 near=880,200 A=eco_read_321_n B=@u_control.u_ahb_slave.word_q\[0\]$_DFFE_PN0P_/Q Y=eco_mask_read

# MASK[3:0] behind the hclk spare gate, loaded from ahb_hwdata[3:0] by the write strobe
gate mask0 flop near=568,206 clock=spare_clock_gate_hclk0_clock_tree_0_0 name=u_control.u_ahb_slave.mask_q\[0\]$_DFFE_PN0P_ D=eco_mask_next0 Q=eco_mask0
gate mask_hold0 mux2 near=mask0 S=eco_mask_write A0=eco_mask0 A1=@rebuffer10217/X X=eco_mask_next0
gate mask1 flop near=905,143 clock=spare_clock_gate_hclk0_clock_tree_0_0 name=u_control.u_ahb_slave.mask_q\[1\]$_DFFE_PN0P_ D=eco_mask_next1 Q=eco_mask1
gate mask_hold1 mux2 near=mask1 S=eco_mask_write A0=eco_mask1 A1=@rebuffer1967/X X=eco_mask_next1
gate mask2 flop near=847,247 clock=spare_clock_gate_hclk0_clock_tree_0_0 name=u_control.u_ahb_slave.mask_q\[2\]$_DFFE_PN0P_ D=eco_mask_next2 Q=eco_mask2
gate mask_hold2 mux2 near=mask2 S=eco_mask_write A0=eco_mask2 A1=@rebuffer1970/X X=eco_mask_next2
gate mask3 flop near=1027,211 clock=spare_clock_gate_hclk0_clock_tree_0_0 name=u_control.u_ahb_slave.mask_q\[3\]$_DFFE_PN0P_ D=eco_mask_next3 Q=eco_mask3
gate mask_hold3 mux2 near=mask3 S=eco_mask_write A0=eco_mask3 A1=@rebuffer1975/X X=eco_mask_next3

# Read MASK back through hrdata_q[3:0]
gate read0 mux2 near=u_control.u_ahb_slave.hrdata_q\[0\]$_DFF_PN0_ S=eco_mask_read A0=@u_control.u_ahb_slave.hrdata_q\[0\]$_DFF_PN0_/D A1=eco_mask0 X=eco_hrdata_next0
rewire u_control.u_ahb_slave.hrdata_q\[0\]$_DFF_PN0_/D eco_hrdata_next0
gate read1 mux2 near=u_control.u_ahb_slave.hrdata_q\[1\]$_DFF_PN0_ S=eco_mask_read A0=@u_control.u_ahb_slave.hrdata_q\[1\]$_DFF_PN0_/D A1=eco_mask1 X=eco_hrdata_next1
rewire u_control.u_ahb_slave.hrdata_q\[1\]$_DFF_PN0_/D eco_hrdata_next1
gate read2 mux2 near=u_control.u_ahb_slave.hrdata_q\[2\]$_DFF_PN0_ S=eco_mask_read A0=@u_control.u_ahb_slave.hrdata_q\[2\]$_DFF_PN0_/D A1=eco_mask2 X=eco_hrdata_next2
rewire u_control.u_ahb_slave.hrdata_q\[2\]$_DFF_PN0_/D eco_hrdata_next2
gate read3 mux2 near=u_control.u_ahb_slave.hrdata_q\[3\]$_DFF_PN0_ S=eco_mask_read A0=@u_control.u_ahb_slave.hrdata_q\[3\]$_DFF_PN0_/D A1=eco_mask3 X=eco_hrdata_next3
rewire u_control.u_ahb_slave.hrdata_q\[3\]$_DFF_PN0_/D eco_hrdata_next3

# Lane 0: synchronizer behind the clk spare gate, then to the FIFO input
gate sync0_stage1 flop near=570,208 clock=spare_clock_gate_clk1_clock_tree_0_0 name=u_control.g_lane\[0\].u_mask_sync.sync_stage1_q$_DFF_PP0_ D=eco_mask0 Q=eco_mask0_stage1
gate sync0_stage2 flop near=627,352 clock=spare_clock_gate_clk1_clock_tree_0_0 name=u_control.g_lane\[0\].u_mask_sync.sync_stage2_q$_DFF_PP0_ D=eco_mask0_stage1 Q=eco_mask0_stage2
gate lane0_drive buf near=sync0_stage2 A=eco_mask0_stage2 X=eco_lane_mask0_0
gate lane0_repeat1 buf near=117,416 A=eco_lane_mask0_0 X=eco_lane_mask0_1
gate lane0_repeat2 buf near=116,816 A=eco_lane_mask0_1 X=eco_lane_mask0_2
gate lane0_discard mux2 near=remap17371 S=eco_lane_mask0_2 A0=@input12615/X A1=low X=eco_fifo_valid0
rewire remap17371/A eco_fifo_valid0

# Lane 1: synchronizer behind the clk spare gate, then to the FIFO input
gate sync1_stage1 flop near=772,170 clock=spare_clock_gate_clk1_clock_tree_0_0 name=u_control.g_lane\[1\].u_mask_sync.sync_stage1_q$_DFF_PP0_ D=eco_mask1 Q=eco_mask1_stage1
gate sync1_stage2 flop near=788,389 clock=spare_clock_gate_clk1_clock_tree_0_0 name=u_control.g_lane\[1\].u_mask_sync.sync_stage2_q$_DFF_PP0_ D=eco_mask1_stage1 Q=eco_mask1_stage2
gate lane1_drive buf near=sync1_stage2 A=eco_mask1_stage2 X=eco_lane_mask1_0
gate lane1_repeat1 buf near=907,1176 A=eco_lane_mask1_0 X=eco_lane_mask1_1
gate lane1_discard mux2 near=_18787_ S=eco_lane_mask1_1 A0=@input12616/X A1=low X=eco_fifo_valid1
rewire _18787_/A eco_fifo_valid1

# Lane 2: synchronizer behind the clk spare gate, then to the FIFO input
gate sync2_stage1 flop near=851,246 clock=spare_clock_gate_clk1_clock_tree_0_0 name=u_control.g_lane\[2\].u_mask_sync.sync_stage1_q$_DFF_PP0_ D=eco_mask2 Q=eco_mask2_stage1
gate sync2_stage2 flop near=672,325 clock=spare_clock_gate_clk1_clock_tree_0_0 name=u_control.g_lane\[2\].u_mask_sync.sync_stage2_q$_DFF_PP0_ D=eco_mask2_stage1 Q=eco_mask2_stage2
gate lane2_drive buf near=sync2_stage2 A=eco_mask2_stage2 X=eco_lane_mask2_0
gate lane2_repeat1 buf near=1170,270 A=eco_lane_mask2_0 X=eco_lane_mask2_1
gate lane2_repeat2 buf near=1663,522 A=eco_lane_mask2_1 X=eco_lane_mask2_2
gate lane2_repeat3 buf near=1666,1046 A=eco_lane_mask2_2 X=eco_lane_mask2_3
gate lane2_discard mux2 near=_18789_ S=eco_lane_mask2_3 A0=@input12617/X A1=low X=eco_fifo_valid2
rewire _18789_/A eco_fifo_valid2

# Lane 3: synchronizer behind the clk spare gate, then to the FIFO input
gate sync3_stage1 flop near=992,408 clock=spare_clock_gate_clk1_clock_tree_0_0 name=u_control.g_lane\[3\].u_mask_sync.sync_stage1_q$_DFF_PP0_ D=eco_mask3 Q=eco_mask3_stage1
gate sync3_stage2 flop near=1013,404 clock=spare_clock_gate_clk1_clock_tree_0_0 name=u_control.g_lane\[3\].u_mask_sync.sync_stage2_q$_DFF_PP0_ D=eco_mask3_stage1 Q=eco_mask3_stage2
gate lane3_drive buf near=sync3_stage2 A=eco_mask3_stage2 X=eco_lane_mask3_0
gate lane3_repeat1 buf near=1597,450 A=eco_lane_mask3_0 X=eco_lane_mask3_1
gate lane3_repeat2 buf near=2432,408 A=eco_lane_mask3_1 X=eco_lane_mask3_2
gate lane3_repeat3 buf near=2404,849 A=eco_lane_mask3_2 X=eco_lane_mask3_3
gate lane3_repeat4 buf near=2466,1091 A=eco_lane_mask3_3 X=eco_lane_mask3_4
gate lane3_discard mux2 near=_18791_ S=eco_lane_mask3_4 A0=@input12618/X A1=low X=eco_fifo_valid3
rewire _18791_/A eco_fifo_valid3

# Keep the clock power of the two spare gates to the flops that the change uses
# Each gate feeds two leaf buffers of eight and seven flops. The change uses flops of one leaf of each gate, so the
# other leaf buffer takes its input from a tie-low, and the unused flops of the used hclk leaf stop as well.
unclock spare_clock_gate_hclk0_clock_tree_0_0_net
stop spare_clock_gate_hclk0_clock_tree_0_1
stop spare_clock_gate_clk1_clock_tree_0_1

# The clk leaf buffer gave its eight flops a 154 ps clock slew at the typical corner, over the limit of 150 ps, so
# the flops take their clock from the gate's root buffer and the leaf buffer stops too
move_clock spare_clock_gate_clk1_clock_tree_0_0_net spare_clock_gate_clk1_clock
stop spare_clock_gate_clk1_clock_tree_0_0
