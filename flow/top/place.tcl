# Top placement

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/scan.tcl
source flow/top/report.tcl
set_thread_count 4

# Read the floorplan
read_top_libraries slow
read_db $build/floorplan.odb
read_sdc constraints/tarpon_sf.func.sdc
set_kit_wire_values
set_routing_layers -signal $top(min_layer)-$top(max_layer) -clock $top(min_layer)-$top(max_layer)
set block [ord::get_db_block]
run_hook place

# Place the cells, timing driven
global_placement -timing_driven -density $top(place_density)
estimate_parasitics -placement
report_top_stage global_place

# Stitch the top's chains by location, one clock at a time
dict for {clock numbers} $top(scan_chains) {
  stitch_clock_chains $clock $numbers $top(scan_band) $top(scan_not_last)
}
save_stage global_place

# Buffer the ports and repair slew, load and fanout
# The scan enable gets its buffer tree here, from the fanout limit.
estimate_parasitics -placement
buffer_ports

# Keep a buffer at every port
# Timing repair takes out buffers that it finds of no use, port buffers too, and sign-off wants one at each
# port. A port's own net is held, so that its buffer stays, though it may still be resized.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$port getName] ni $top(clock_ports)} {
    $net setDoNotTouch 1
  }
}
repair_design
report_enable_tree $top(scan_enable)

# Repair setup on the estimated wires
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
run_hook placed

# Report and save
report_top_stage place
save_stage place

# Route globally for a congestion map
# The routes only feed the report, since the placement was saved before them.
global_route -allow_congestion -congestion_report_file $reports/place.route_map.rpt
set crowded 0
if {[file exists $reports/place.route_map.rpt]} {
  set report [open $reports/place.route_map.rpt]
  set crowded [regexp -all -line {^violation type} [read $report]]
  close $report
}
progress "place: $crowded crowded places at global routing (reports/place.route_map.rpt)"
