# Top global routing

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/report.tcl
set_thread_count 4

# Read the clock tree, after its own hold stage if it has one, at the slow and fast corners
set scenes [read_top_corners $top(repair_corners)]
read_db $build/[expr {$top(hold_fast_alone) ? "cts_hold" : "cts"}].odb
set ::clock_tree_built 1
read_sdc constraints/tarpon_sf.func.sdc
set_kit_wire_values
set_routing_layers -signal $top(min_layer)-$top(max_layer) -clock $top(min_layer)-$top(max_layer)
set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Put a diode by each tile input and by each gate that a tile drives
# The wires between the top and a tile are judged from the tile's abstract, and a wrong figure there would
# leave a long top wire on a tile gate unprotected. A diode at either end holds each such net safe whatever
# the abstract says.
set diode_master [$db findMaster $top(antenna_cell)]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes units
  set diode [odb::dbInst_create $block $diode_master tile_diode_$diodes]
  $diode setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $diode setPlacementStatus PLACED
  # Free a held tree net for the moment that the diode joins it
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  incr diodes
}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne $top(tile)} {
    continue
  }
  set tile_box [$tile getBBox]
  set middle_y [expr {([$tile_box yMin] + [$tile_box yMax]) / 2.0 / $units}]
  foreach pin [$tile getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$pin getBBox]
    set x [expr {[$pin_box xCenter] / $units}]
    set y [expr {[$pin_box yCenter] / $units}]

    # Stand an input's diode just outside the pin's keep-out
    if {[$pin isInputSignal]} {
      set step [expr {$top(tile_pin_keepout) + $kit(row_height)}]
      add_diode $net $x [expr {$y > $middle_y ? $y + $step : $y - $step - $kit(row_height)}]
      continue
    }

    # Stand a diode beside each gate that an output drives
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        add_diode $net [expr {$x / $units}] [expr {$y / $units}]
      }
    }
  }
}
global_connect
detailed_placement
check_placement
progress "global_route: $diodes diodes by the tiles' pins"

# Route globally
foreach {layer adjustment} $top(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Global routing stops with an error where overflow is left, so a route that ends has none.
global_route -verbose -congestion_report_file $reports/global_route.congestion.rpt
progress "global_route: routed with no overflow"
estimate_parasitics -global_routing
report_top_stage global_route

# Repair timing on the global routes
# Setup reads worse here than after extraction, so only a real miss is repaired. Hold is brought back to its
# margin, because the memories' large hold times lose it between the tree and the routed wires. With
# top(hold_fast_alone) set, the global_route_hold stage does that after the power recovery.
set hold [expr {!$top(hold_fast_alone)}]
if {[sta::worst_slack -max] < 0 || ($hold && [sta::worst_slack -min] < $top(hold_margin))} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  if {$hold} {
    repair_timing -hold -hold_margin $top(hold_margin)
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_top_stage global_route_repair
}

# Repair antennas on the global routes
repair_antennas $top(antenna_cell) -ratio_margin $top(antenna_margin)
check_placement
progress "global_route: [check_antennas] nets over the antenna rules after repair"
save_stage global_route
