# Tile layout settings

# Floorplan
# The tile is as wide as its column at the top (760 um) less a 30 um channel, so that the tiles stand in one
# row with narrow channels. Its core height was set at release 1.2 from the synthesized cell area, with every
# flop swapped for its scan twin, at a utilization of 58%, and is fixed since, so that the top's floorplan and
# the spares' base layers keep their places. The floorplan stops if the cells outgrow the limit.
set tile(core_height) 529.20
set tile(utilization) 0.58
set tile(utilization_limit) 0.60
set tile(width) 730
set tile(margin_x) 4.80
set tile(margin_y) 7.56

# Pins
set tile(pin_layer_horizontal) Metal3
set tile(pin_layer_vertical) Metal2
set tile(north_pins) {cand_data[*] cand_valid cand_ready}
set tile(clock_pin) clk
set tile(south_pins) {clk rst_n scan_en scan_in[*] scan_out[*] cfg_* seg_data[*] seg_valid hist_bin[*] hist_valid}

# Routing layers
set tile(min_layer) Metal2
set tile(max_layer) Metal5

# Power grid
# The Metal5 straps are the tile's supply pins, where the top's TopMetal1 straps drop onto it.
set tile(rail_width) 0.44
set tile(metal4_width) 2.20
set tile(metal4_pitch) 50.40
set tile(metal5_width) 2.20
set tile(metal5_pitch) 50.40

# Scan
set tile(scan_chains) 4
set tile(scan_enable) scan_en
set tile(scan_in) scan_in
set tile(scan_out) scan_out
set tile(scan_clock) clk
set tile(scan_band) 15.12
set tile(scan_not_last) {*sync_stage1_q* *u_reset_sync.stage1_q*}

# Placement
set tile(place_density) 0.66

# Spare cells
# A group stands within 100 um of every logic cell, so that a late change finds gates nearby. Each spare
# flop hangs on a spare clock gate whose enable is tied low, sixteen flops to a gate.
set tile(spare_pitch) 140.0
set tile(spare_reach) 100.0
set tile(spare_flops) 2
set tile(spare_gate_size) 16
set tile(spare_tie_fanout) 8
set tile(spare_block_width) 30.0
set tile(spare_flop) sg13g2_dfrbp_1
set tile(spare_clock_gate) sg13g2_lgcp_1
set tile(spare_mix) {
  sg13g2_inv_1 2  sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1  sg13g2_mux2_1 1
  sg13g2_xor2_1 1  sg13g2_buf_2 1  sg13g2_dlygate4sd3_1 1  sg13g2_antennanp 2
}

# Trees of the scan enable and the reset
# The kit's fanout limit of 8 sets the group size, so each level has about an eighth of the buffers below it.
set tile(tree_ports) {scan_en rst_n}
set tile(tree_root) sg13g2_buf_8
set tile(tree_levels) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tile(tree_inverter) sg13g2_inv_4
set tile(tree_fanout) 8
set tile(keep_outs) {}

# Clock tree
# The kit's fanout limit of 8 binds the clock nets too, so no cluster may hold more sinks.
set tile(corners) {slow_1p08V_125C fast_1p32V_m40C}
set tile(tree_cluster_size) 8
set tile(tree_max_skew) 0.15
set tile(tree_buffer) sg13g2_buf_8

# Repair
set tile(setup_margin) 0.05
set tile(hold_margin) 0.08

# Routing
# Global routing keeps back part of each layer, most on the crowded lower layers, so that detailed routing
# finds room where the cells' pins are.
set tile(layer_adjustments) {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set tile(route_setup_floor) -0.15
set tile(antenna_cell) sg13g2_antennanp
set tile(antenna_margin) 10
set tile(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Views
set tile(view_corners) {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# Reports
set tile(loop_registers) {u_tracker.timing_q*}

# Power recovery
# Leaves of the clock tree become one size smaller while their registers' clock slew stays within this limit.
# It is taken at the slow corner on global routes, where slews are about half as large again as those that
# sign-off holds to 150 ps at the typical corner.
set tile(recover_clock_slew) 0.150
