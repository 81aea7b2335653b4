# Top layout settings

# Macros
set top(fifo_memory) RM_IHPSG13_2P_512x32_c2_bm_bist
set top(histogram_memory) RM_IHPSG13_2P_256x32_c2_bm_bist
set top(tile) tarpon_tile
set top(lanes) 4

# Columns, west to east
# The west strip holds the AHB slave, the control and the clock entry, and the east strip the segment
# output registers. Tiles stand in one row with channels of at most 30 um between them.
set top(west_strip) 160.0
set top(tile_channel) 30.0
set top(east_strip) 80.0
set top(margin_x) 4.80

# Bands, south to north
# The south band holds the histogram logic, the segment registers and the clock spine. The feed strip
# holds the feed registers just north of each tile, the FIFO band the SRAMs' read and write registers,
# and the north strip the candidate input registers.
set top(margin_y) 3.78
set top(south_band) 113.40
set top(feed_strip) 30.24
set top(fifo_band) 68.04
set top(north_strip) 30.24

# Outline
# The outline is about twice as wide as tall. Where the stack of bands is lower than that, the rows it
# lacks go to the south band, which holds most of the top's logic, and the FIFO band in these shares.
set top(aspect) 2.0
set top(height_shares) {south_band 0.75 fifo_band 0.25}

# Keep-outs
set top(macro_halo_x) 4.80
set top(macro_halo_y) 3.78
set top(tile_pin_keepout) 7.56

# Pins
set top(pin_layer_horizontal) {Metal3 Metal5}
set top(pin_layer_vertical) {Metal2 Metal4}
set top(lane_pin_span) 140.0
set top(corner_pins) {clk rst_n}
set top(clock_ports) {clk hclk}
set top(west_pins) {hclk hresetn ahb_* scan_en test_mode scan_in[*] scan_out[*]}

# Routing layers
set top(min_layer) Metal2
set top(max_layer) Metal5

# Power grid
set top(rail_width) 0.44
set top(memory_metal5_width) 2.20
set top(memory_metal5_pitch) 14.00
set top(memory_metal5_offset) 2.00

# Scan
# Chains 0 to 15 pass straight through the tiles. The top's compute flops fill chains 16 to 22 and its
# fabric flops chain 23.
set top(scan_enable) scan_en
set top(scan_in) scan_in
set top(scan_out) scan_out
set top(scan_chains) {clk {16 17 18 19 20 21 22} hclk {23}}
set top(scan_band) 30.24
set top(scan_not_last) {*sync_stage1_q*}

# Placement
set top(place_density) 0.50

# Spare cells
# The top's logic is spread thinly along its bands, so a reach of 100 um, as in the tile, would take 175
# groups and 5.6% of the cell area. At 110 um it takes about 140, and each holds one flop of each clock.
# Groups among cells of both clocks, as at the bus slave and the control, get flops of both. The gates are
# the kinds that the lane mask change used, with a delay cell for hold and a diode for a long new route.
set top(spare_pitch) 140.0
set top(spare_reach) 110.0
set top(spare_flops) 1
set top(spare_gate_size) 16
set top(spare_tie_fanout) 8
set top(spare_block_width) 25.0
set top(spare_flop) sg13g2_dfrbp_1
set top(spare_clock_gate) sg13g2_lgcp_1
set top(spare_mix) {
  sg13g2_nand2_1 1  sg13g2_nor2_1 1  sg13g2_mux2_1 1  sg13g2_xor2_1 1  sg13g2_buf_2 1  sg13g2_dlygate4sd3_1 1
  sg13g2_antennanp 1
}

# Trees of the scan enable and the compute reset
# The kit's fanout limit of 8 sets the group size. The reset synchronizer stands at the tree's root, a few um
# from rst_n, and long branches get a repeater every tree_reach um along the middle of the south band.
set top(reset_stage) u_reset_sync.sync_stage2_q
set top(reset_flops) {u_reset_sync.sync_stage1_q$_DFF_PN0_ u_reset_sync.sync_stage2_q$_DFF_PN0_}
set top(reset_root_offset) 12.0
set top(tree_root) sg13g2_buf_16
set top(reset_root) rst_n_tree_root/A
set top(tree_levels) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set top(tree_inverter) sg13g2_inv_4
set top(tree_fanout) 8
set top(tree_reach) 500.0
set top(spine_below) u_hist0.u_sram.u_macro
set top(spine_above) u_tile0

# Clock targets
# Insertion counts to every flop and memory clock pin, and skew spans the whole domain, tiles included. Each
# memory clock pin leads its read-data flops by 0 to 0.3 ns. Registers at ports keep within sign-off's bar
# for a layout with macros, a share of the period or a fixed time, whichever is larger.
set top(clock_insertion_limit) 5.1
set top(clock_skew_limit) 0.7
set top(memory_lead) {0.0 0.3}
set top(port_skew) {0.03 0.5}

# Clock tree
# The kit's fanout limit of 8 binds the clock nets too, so no cluster may hold more sinks.
set top(repair_corners) {slow fast}
set top(tree_cluster_size) 8
# The trunk carries the long wires, so the trees below its taps need no sg13g2_buf_16.
set top(tree_buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set top(tree_max_skew) 0.20
set top(branch_root) sg13g2_buf_8
set top(branch_leaf) sg13g2_buf_4
# The spare clock gates' enables are tied low, so the tree builder would take each one's clock pin for a
# sink with nothing below it and balance its tap against it. They join the tree at its nearest branch once
# it is built.
set top(spare_gates_after_tree) 1

# Trees behind the clock gates
# The FIFO band's gated registers stand in long rows, and a leaf of sg13g2_buf_4 left up to 167 ps of
# slew at their clock pins at the typical corner, against sign-off's 150 ps.
set top(gated_root) sg13g2_buf_8
set top(gated_leaf) sg13g2_buf_8

# Clock trunk
# The trunk runs from the southwest clk pin along the south band to the centre, splits to the channels
# between the outer tiles, and from there to each column's south tap and tile driver and up the channel to
# the north taps in the FIFO band. The tree builder works below the top taps only. Pads of small buffers in
# front of each tap bring its registers to the latest group, the tiles counted with their own insertion.
# pad_delay is only the first guess, and the second round of the trim uses the delay that it measured.
set top(fifo_below) u_fifo0.u_sram_low.u_macro
set top(fifo_above) u_fifo0.u_sram_high.u_macro
set top(trunk_root_offset) 20.0
set top(trunk_reach) 800.0
set top(trunk_buffer) sg13g2_buf_16
set top(tap_buffer) sg13g2_buf_16
set top(tile_driver) sg13g2_buf_8
set top(trunk_width) *2
set top(trunk_spacing) *2
set top(pad_buffer) sg13g2_buf_2
set top(pad_delay) 0.12
set top(tap_split_buffer) sg13g2_buf_8

# Repair
# Hold into the memories' pins needs more in hand than hold between flops.
set top(setup_margin) 0.05
set top(hold_margin) 0.10

# Hold repair at the fast corner alone
# With the slow corner loaded as well, the fast corner's hold takes the slow delays and reads high. When this is
# set, the clock tree, global routing with the power recovery and the routed repairs leave hold to a stage of
# their own (cts_hold, global_route_hold after the recovery, eco_hold between the two steps of eco), which loads
# the fast corner alone. Such a stage cannot see setup at the slow corner, and the repair's own setup guard then
# holds only the fast one, so a stage with both corners follows each and repairs a setup miss: global routing
# after cts_hold, and eco after global_route_hold and eco_hold. Hold at the slow corner is repaired nowhere, and
# the flat timing checks it.
set top(hold_fast_alone) 0

# Routed hold below this margin is repaired on the routed layout, because sign-off's own extraction differs
# a little from the flow's.
set top(eco_hold_margin) 0.03
# The shift mode's routed hold is held to a larger margin, since the fill that follows slows the memories' clock
# branches more than scan_en's paths into their enables (-0.019 ns with fill at +0.035 ns without, release 2.0's
# first build).
set top(eco_shift_hold_margin) 0.07

set top(reset_port) rst_n
set top(fabric_reset_port) hresetn
set top(fabric_reset_root) hresetn

# Routing
# Global routing keeps back part of each layer, most on the crowded lower layers, so that detailed routing
# finds room where the cells' pins are.
set top(layer_adjustments) {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set top(antenna_cell) sg13g2_antennanp
set top(antenna_margin) 10
set top(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Decoupling cells
# The top's rows are about a third full, and plain fill cells hold less Activ than the kit's density rule asks
# of the die. Decap cells go into every gap of the rows before detailed routing, which then keeps its Metal1
# clear of them, and leave room beside each cell for the repairs of the routed layout.
set top(decap_cells) {sg13g2_decap_8 sg13g2_decap_4}
set top(decap_clearance) 6

# Metal fill
# Fill keeps the kit's space to metal (0.45 um on Metal1 to Metal5, 3.1 um on TopMetal) from the tiles'
# outlines and from the memories' outlines on the layers that their layout uses.
set top(fill_options) {
  --keep-out tarpon_tile:Metal1,Metal2,Metal3,Metal4,Metal5:0.45
  --keep-out tarpon_tile:TopMetal1,TopMetal2:3.1
  --keep-out RM_IHPSG13_2P_*:Metal1,Metal2,Metal3,Metal4:0.45
}

# Reports
set top(loop_registers) {u_tracker.timing_q*}

# Power recovery
# Leaves of the clock tree become one size smaller while their registers' clock slew stays within this limit.
# It is taken at the slow corner on global routes, where slews are about half as large again as those that
# sign-off holds to 150 ps at the typical corner.
set top(recover_clock_slew) 0.150
# A leaf in front of clock gates is judged by the slew at the gates' clock pins as well as at the registers
# behind them, since a slow edge there delays every register of the gate.
set top(recover_gate_slew) 1

# Part
# The Tarpon-SF-SP part is built by the same scripts, and its own settings file holds all that differs.
if {[info exists ::env(TOP_PART)] && $::env(TOP_PART) ne ""} {
  source flow/top/settings_$::env(TOP_PART).tcl
}
