# Tile routing

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/tile/settings.tcl

# Read the recovered clock tree stage at the slow and fast corners
read_kit_corners $tile(corners)
read_db $build/recover.odb
set ::clock_tree_built 1
read_sdc constraints/tarpon_tile.func.sdc
set_kit_wire_values
set_routing_layers -signal $tile(min_layer)-$tile(max_layer) -clock $tile(min_layer)-$tile(max_layer)
set block [ord::get_db_block]

# Route globally
foreach {layer adjustment} $tile(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Global routing stops with an error where overflow is left, so a route that ends has none.
global_route -verbose -congestion_report_file $reports/global_route.congestion.rpt
progress "global_route: routed with no overflow"
estimate_parasitics -global_routing
report_stage global_route

# Repair timing on the global routes
# Setup reads worse here than after extraction, so only a real miss is repaired.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $tile(hold_margin)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_stage global_route_repair
}

# Stop before detailed routing where the global routes leave timing far from met
# Detailed routing and extraction gain little back, so such a placement is mended first.
set setup [sta::worst_slack -max]
if {$setup < $tile(route_setup_floor)} {
  error [format "global_route: setup slack %.3f ns is under %.3f ns, so detailed routing is not started" \
    $setup $tile(route_setup_floor)]
}

# Repair antennas on the global routes
repair_antennas $tile(antenna_cell) -ratio_margin $tile(antenna_margin)
check_placement
progress "global_route: [check_antennas] nets over the antenna rules after repair"
save_stage global_route

# Route in detail
detailed_route -output_drc $reports/route.drc.rpt -verbose 1
progress "route: [count_violations $reports/route.drc.rpt] violations after detailed routing"

# Fill the gaps in the rows
filler_placement $tile(fill_cells)
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/route.antenna.rpt]
progress "route: $antennas nets over the antenna rules"

# Save before extraction, which drops the router's patches
save_stage routed

# Time the routed tile on extracted parasitics
read_extracted_parasitics $tile(corners) routed_parasitics
report_stage route
report_tree route $tile(corners)
