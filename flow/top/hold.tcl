# Top hold repair at the fast corner alone

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/repair.tcl
set_thread_count 4

# Pick the stage's input and margin
# The hold stage of global routing follows the power recovery, so that it also takes back the hold that
# smaller clock leaves cost.
set stage $::env(HOLD_STAGE)
set input [dict get {cts cts global_route recover eco eco_repair} $stage]
set margin $top(hold_margin)
if {$stage eq "eco"} {
  set margin $top(eco_hold_margin)
  if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set margin $::env(ECO_HOLD_MARGIN)
  }
}

# Read the stage at the fast corner alone
# With the slow corner loaded as well, the fast corner's hold would take the slow delays.
set scenes [read_top_corners {fast}]
read_db $build/$input.odb
set ::clock_tree_built 1
read_sdc constraints/tarpon_sf.func.sdc
set_kit_wire_values
set_routing_layers -signal $top(min_layer)-$top(max_layer) -clock $top(min_layer)-$top(max_layer)
set block [ord::get_db_block]

# Time it on the stage's own wires
if {$stage eq "cts"} {
  estimate_parasitics -placement
} elseif {$stage eq "global_route"} {
  foreach {layer adjustment} $top(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $reports/global_route_hold.congestion.rpt
  estimate_parasitics -global_routing
} else {
  read_extracted_parasitics $scenes eco_hold_parasitics
}
set worst [sta::worst_slack -min]
set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
progress [format "%s_hold: worst %.3f ns at %s, margin %.3f ns" $stage $worst \
  [get_full_name [get_property $path endpoint]] $margin]

# Repair hold under the margin
if {$worst < $margin} {
  if {$stage eq "cts"} {
    repair_timing -hold -hold_margin $margin
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    estimate_parasitics -placement
  } elseif {$stage eq "global_route"} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    repair_routed 0 1 0 $margin
    estimate_parasitics -placement
    read_extracted_parasitics $scenes eco_hold_parasitics
  }
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
  progress [format "%s_hold: worst %.3f ns at %s after the repair" $stage [sta::worst_slack -min] \
    [get_full_name [get_property $path endpoint]]]
}

# Repair antennas on the global routes of the new cells
if {$stage eq "global_route"} {
  repair_antennas $top(antenna_cell) -ratio_margin $top(antenna_margin)
  check_placement
  progress "global_route_hold: [check_antennas] nets over the antenna rules after repair"
}
save_stage ${stage}_hold
