# Power recovery

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl

# Read the level at the slow and fast corners
# The tile starts from its clock tree stage and the top from its repaired global routes.
set level $::env(RECOVER_LEVEL)
if {$level eq "tile"} {
  source flow/tile/settings.tcl
  array set settings [array get tile]
  set scenes $tile(corners)
  read_kit_corners $scenes
  read_db $build/cts.odb
  set sdc constraints/tarpon_tile.func.sdc
  set clock_ports [list $tile(clock_pin)]
} else {
  source flow/top/settings.tcl
  source flow/top/views.tcl
  source flow/top/report.tcl
  set_thread_count 4
  array set settings [array get top]
  set scenes [read_top_corners $top(repair_corners)]
  read_db $build/global_route.odb
  set sdc constraints/tarpon_sf.func.sdc
  set clock_ports $top(clock_ports)
}
set ::clock_tree_built 1
read_sdc $sdc
set_kit_wire_values
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) -clock $settings(min_layer)-$settings(max_layer)
set block [ord::get_db_block]

# Route globally, as the routing stage will
foreach {layer adjustment} $settings(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/recover.congestion.rpt
estimate_parasitics -global_routing

# Report the paths that the recovery must not hurt
proc report_paths {name} {
  global reports settings
  report_stage $name
  report_checks -path_delay max -group_path_count 5 -format end > $reports/$name.worst.rpt
  set loop_registers [get_cells -quiet $settings(loop_registers)]
  if {[llength $loop_registers]} {
    report_checks -path_delay max -from $loop_registers -to $loop_registers -format end >> $reports/$name.worst.rpt
    set loop [lindex [find_timing_paths -path_delay max -from $loop_registers -to $loop_registers] 0]
    progress [format "%s: tracker loop slack %.3f ns" $name [get_property $loop slack]]
  }
}
report_paths recover_start
report_tree recover_start $scenes
set start_hold [sta::worst_slack -min]

# Find the register clock pins behind a net, through tree cells and clock gates
# With recover_gate_slew set, a clock gate's own clock pin counts as well.
proc tree_sinks {net} {
  global kit settings
  set sinks {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set load [$pin getInst]
    set gate [expr {[$load findITerm GCLK] ne "NULL"}]
    if {$gate && [info exists settings(recover_gate_slew)] && $settings(recover_gate_slew)} {
      lappend sinks "[$load getName]/[[$pin getMTerm] getName]"
    }
    if {[matches_any [[$load getMaster] getName] $kit(tree_cells)] || $gate} {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$load getName]/[[$pin getMTerm] getName]"
    }
  }
  return $sinks
}

# Return the net that a tree cell drives
proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

# Sort the clock tree's cells into leaves and branches
set leaves {}
set branches {}
foreach inst [$block getInsts] {
  set net [output_net $inst]
  if {![matches_any [[$inst getMaster] getName] $kit(tree_cells)] || [$inst isDoNotTouch] || $net eq "NULL" \
      || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set kind leaves
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [matches_any [[[$pin getInst] getMaster] getName] $kit(tree_cells)]} {
      set kind branches
    }
  }
  lappend $kind [list $inst [tree_sinks $net]]
}
progress "recover: [llength $leaves] leaves and [llength $branches] branch cells in the clock tree"

# Return the next smaller size of a tree cell, or nothing
proc smaller_master {master} {
  global kit
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [$master getName] -> family size] || $size <= 1} {
    return NULL
  }
  set next [[ord::get_db] findMaster ${family}_[expr {$size / 2}]]
  if {$next ne "NULL" && [matches_any [$next getName] $kit(dont_use)]} {
    return NULL
  }
  return $next
}

# Return the worst slew over a list of pins
proc worst_slew {pins} {
  set worst 0.0
  foreach name $pins {
    set worst [expr {max($worst, [get_property [sta::find_pin $name] slew_max])}]
  }
  return $worst
}

# Make the leaves of the clock tree one size smaller
# A leaf keeps its size where the slew at one of its registers would pass the limit at the slow corner. Every
# leaf steps down by the same size, so that the skew stays near the tree's own. The registers' clock pins also
# draw a little less on the softer edges.
set clock_sinks {}
foreach port $clock_ports {
  lappend clock_sinks {*}[tree_sinks [[$block findBTerm $port] getNet]]
}
progress [format "recover: worst register clock slew %.3f ns before" [worst_slew $clock_sinks]]
set resized {}
foreach entry $leaves {
  lassign $entry inst sinks
  set old [$inst getMaster]
  set next [smaller_master $old]
  if {$next eq "NULL"} {
    continue
  }
  $inst swapMaster $next
  if {[worst_slew $sinks] > $settings(recover_clock_slew)} {
    $inst swapMaster $old
    dict incr resized "[$old getName] kept"
  } else {
    dict incr resized "[$old getName] to [$next getName]"
  }
}
dict for {change count} $resized {
  progress "recover: clock leaves $change, $count cells"
}
progress [format "recover: worst register clock slew %.3f ns after" [worst_slew $clock_sinks]]
report_tree recover_tree $scenes
report_paths recover_tree

# Bring hold back to where it stood
# A top with hold_fast_alone set takes it back in its global_route_hold stage, at the fast corner alone.
if {![info exists settings(hold_fast_alone)] || !$settings(hold_fast_alone)} {
  repair_timing -hold -hold_margin [expr {min($settings(hold_margin), $start_hold)}]
}

# Legalize, route globally again and save
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -congestion_report_file $reports/recover.congestion.rpt
estimate_parasitics -global_routing
report_paths recover
report_tree recover $scenes
save_stage recover
