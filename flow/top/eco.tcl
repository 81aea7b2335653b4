# Top repairs on the routed layout

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/net_tree.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/report.tcl
set_thread_count 4

# Read the routed top at the slow and fast corners
set scenes [read_top_corners $top(repair_corners)]
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc constraints/tarpon_sf.func.sdc
set_kit_wire_values
set_routing_layers -signal $top(min_layer)-$top(max_layer) -clock $top(min_layer)-$top(max_layer)
set block [ord::get_db_block]

# Time it on extracted wires
read_extracted_parasitics $scenes
report_top_stage eco_start
set hold_margin $top(eco_hold_margin)
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set drv [sta::max_slew_violation_count]
incr drv [sta::max_capacitance_violation_count]
set late [expr {[sta::worst_slack -max] < 0}]
set early [expr {[sta::worst_slack -min] < $hold_margin}]
progress [format "eco: setup %s, hold %s, %d slew and load violations" \
  [expr {$late ? "missed" : "met"}] [expr {$early ? "under the margin" : "met"}] $drv]

# Note each cell's place and master, to find what the repairs touch
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# Repair what is left, then reroute the nets of every cell that was added, moved, resized or removed
if {$late || $early || $drv} {
  set before [cell_states]
  set old_nets {}
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL"} {
        dict lappend old_nets [$inst getName] [[$pin getNet] getName]
      }
    }
  }
  global_route -start_incremental
  if {$drv} {
    repair_design
  }
  if {$late} {
    repair_timing -setup -setup_margin 0
  }
  if {$early} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  set after [cell_states]
  set touched {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      foreach pin [[$block findInst $name] getITerms] {
        if {[$pin getNet] ne "NULL"} {
          dict set touched [[$pin getNet] getName] 1
        }
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach net [dict get $old_nets $name] {
        dict set touched $net 1
      }
    }
  }
  set rewired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  global_route -end_incremental
  progress "eco: $rewired nets to route again"
  detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
  progress "eco: [count_violations $reports/eco.drc.rpt] violations after detailed routing"
}

# Fill the gaps in the rows
# Plain fill cells only, because the decap cells break a Metal1 rule of the kit's deck.
filler_placement $top(fill_cells)
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/final.antenna.rpt]
progress "eco: $antennas nets over the antenna rules"

# Report the planned trees as routed
report_net_tree $top(scan_enable) [port_tree_net $top(scan_enable)]
report_net_tree $top(reset_port) [$block findNet rst_n_tree_root_net]
report_net_tree $top(fabric_reset_port) [port_tree_net $top(fabric_reset_port)]

# Save before extraction, which drops the router's patches
# Fill adds no cell, so the netlist is final here.
save_stage routed
write_verilog $build/final.v
progress "eco: wrote $build/final.v"

# Time the routed top on extracted parasitics, before fill
read_extracted_parasitics $scenes routed_parasitics
report_top_stage routed
