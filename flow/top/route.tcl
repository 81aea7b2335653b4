# Top detailed routing

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/report.tcl
source flow/top/decap.tcl
set_thread_count 4

# Read the recovered global routing stage, after its own hold stage if it has one, at the slow and fast corners
set scenes [read_top_corners $top(repair_corners)]
read_db $build/[expr {$top(hold_fast_alone) ? "global_route_hold" : "recover"}].odb
set ::clock_tree_built 1
read_sdc constraints/tarpon_sf.func.sdc
set_kit_wire_values
set_routing_layers -signal $top(min_layer)-$top(max_layer) -clock $top(min_layer)-$top(max_layer)
set block [ord::get_db_block]

# Route globally again for the guides, with the same settings
foreach {layer adjustment} $top(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route.congestion.rpt

# Put decap cells into the rows' gaps, so that the router sees their Metal1
place_decaps $top(decap_cells) $top(decap_clearance)
global_connect

# Route in detail
detailed_route -output_drc $reports/route.drc.rpt -verbose 1
set violations [count_violations $reports/route.drc.rpt]
progress "route: $violations violations after detailed routing"

# Check antennas and save
set antennas [check_antennas -report_file $reports/route.antenna.rpt]
progress "route: $antennas nets over the antenna rules"
save_stage route
