# Flat timing of the top with its tiles

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set_thread_count 4

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

# Read every level's final netlist at one corner, the tile as logic rather than as a model
# Each corner is timed in a session of its own. With the slow corner loaded as well, the fast corner's hold
# would take the slow delays.
lassign [dict get $top(corners) $corner] cells memories
set scene $cells
define_corners $scene
read_liberty -corner $scene $kit(platform)/lib/sg13g2_stdcell_$cells.lib
read_liberty -corner $scene $top(sram_views)/lib/$top(fifo_memory)_$memories.lib
read_liberty -corner $scene $top(sram_views)/lib/$top(histogram_memory)_$memories.lib
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tarpon_sf
progress "flat timing: $mode mode at $scene alone, top $::env(FLAT_TOP_NETLIST) and tile $::env(FLAT_TILE_NETLIST)"

# Read the constraints of the mode, with the clock trees built
set ::clock_tree_built 1
set sdc constraints/tarpon_sf.$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}
read_sdc $sdc
progress "flat timing: constraints $sdc"

# Read each level's parasitics, the tile's once for each instance
read_spef -corner $scene $::env(FLAT_TOP_PARASITICS)/$scene.spef
foreach tile $tiles {
  read_spef -corner $scene -path $tile $::env(FLAT_TILE_PARASITICS)/$scene.spef
}
progress "flat timing: parasitics from $::env(FLAT_TOP_PARASITICS) and, for each tile, $::env(FLAT_TILE_PARASITICS)"

# Sum the slack of the failing ends of one side at one corner
proc slack_summary {scene side} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -scene $scene -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

set report [open $reports/flat_${mode}_$corner.rpt w]
set failures 0

# Report setup and hold
lassign [slack_summary $scene max] setup tns failing_setup
lassign [slack_summary $scene min] hold ths failing_hold
set line [format "%s %s: WNS %.3f ns, TNS %.3f ns (%d ends), worst hold %.3f ns, hold TNS %.3f ns (%d ends)" \
  $mode $scene $setup $tns $failing_setup $hold $ths $failing_hold]
progress "flat timing: $line"
puts $report $line
if {$setup < 0 || $hold < 0} {
  incr failures
}
foreach side {max min} {
  with_output_to_variable paths {report_checks -scene $scene -path_delay $side -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3}
  puts $report $paths
}

# Report the tracker loop of every tile at the slow corner
# The loop runs from the tracked timing register back to itself in one cycle, with no exception: the capture
# edge must be the next one.
if {$mode eq "func" && $corner eq "slow"} {
  set period [get_property [get_clocks clk] period]
  foreach tile $tiles {
    set loop [get_cells $tile/$top(loop_registers)]
    set paths [find_timing_paths -scene $scene -path_delay max -from $loop -to $loop -group_path_count 1]
    if {![llength $paths]} {
      progress "flat timing: FAIL, no timed loop path in $tile"
      incr failures
      continue
    }
    set path [lindex $paths 0]
    with_output_to_variable detail {report_checks -scene $scene -path_delay max -from $loop -to $loop \
      -format full_clock -digits 3}
    set edges [regexp -all -inline {(\S+)\s+clock clk \(rise edge\)} $detail]
    set capture [lindex $edges end]
    set slack [get_property $path slack]
    set single [expr {abs($capture - $period) < 0.001}]
    set line [format "%s loop %s -> %s: slack %.3f ns, capture edge %.3f ns%s" $tile \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $slack \
      $capture [expr {$single ? ", one cycle, no exception" : ", NOT one cycle"}]]
    progress "flat timing: $line"
    puts $report $line
    puts $report $detail
    if {$slack < 0 || !$single} {
      incr failures
    }
  }
}

# Cross-check the clock arrival at each tile's registers against the top's own
if {$mode eq "func"} {
  set groups {}
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    set name [get_full_name $pin]
    set group top
    foreach tile $tiles {
      if {[string match $tile/* $name]} {
        set group $tile
      }
    }
    if {$group eq "top" && [get_property [get_property $pin instance] is_macro]} {
      continue
    }
    with_output_to_variable arrival {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp {\(clk \^\) r (\S+):(\S+)} $arrival -> early late]} {
      dict lappend groups $group [expr {($early + $late) / 2}]
    }
  }
  dict for {group times} $groups {
    set line [format "clock arrival %s %s: %d registers, %.3f to %.3f ns" $scene $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    progress "flat timing: $line"
    puts $report $line
  }
}

# Tell the level of a pin by its instance path
proc level_of {name} {
  foreach tile $::tiles {
    if {[string match $tile/* $name]} {
      return $tile
    }
  }
  return top
}

# Report a network from its root, level by level
# For each level: the ends reached, the worst slack of each side, and the latest arrival after the level's
# entry. A tile's entry is its first pin inside the tile, and the top's the pin top_entry. At the top, the
# arrival counts to the top's own ends and to each tile's entry.
proc report_network {label root top_entry} {
  global scene tiles report failures
  set worst [dict create]
  set latest [dict create]
  set ends [dict create]
  foreach side {max min} {
    foreach path [find_timing_paths -scene $scene -path_delay $side -from $root -group_path_count 100000 \
        -endpoint_path_count 1] {
      set level [level_of [get_full_name [get_property $path endpoint]]]
      set slack [get_property $path slack]
      if {![dict exists $worst "$level $side"] || $slack < [dict get $worst "$level $side"]} {
        dict set worst "$level $side" $slack
      }
      if {$side ne "max"} {
        continue
      }
      dict incr ends $level
      set top_arrival ""
      set tile_arrival ""
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$top_arrival eq "" && [string match $top_entry $pin]} {
          set top_arrival [get_property $point arrival]
        }
        if {$tile_arrival eq "" && $level ne "top" && [string match $level/* $pin]} {
          set tile_arrival [get_property $point arrival]
        }
      }
      set end_arrival [get_property $path arrival]
      if {$level ne "top" && $tile_arrival ne ""} {
        set delay [expr {$end_arrival - $tile_arrival}]
        if {![dict exists $latest $level] || $delay > [dict get $latest $level]} {
          dict set latest $level $delay
        }
        set end_arrival $tile_arrival
      }
      if {$top_arrival ne ""} {
        set delay [expr {$end_arrival - $top_arrival}]
        if {![dict exists $latest top] || $delay > [dict get $latest top]} {
          dict set latest top $delay
        }
      }
    }
  }
  if {![dict size $ends]} {
    progress "flat timing: FAIL, no timed path from the root of $label"
    incr failures
    return
  }
  foreach level [list top {*}$tiles] {
    if {![dict exists $ends $level]} {
      set line "$label $level: no ends"
    } else {
      set insertion -
      if {[dict exists $latest $level]} {
        set insertion [format %.3f [dict get $latest $level]]
      }
      set line [format "%s %s: %d ends, insertion %s ns" $label $level [dict get $ends $level] $insertion]
      foreach side {max min} {
        if {[dict exists $worst "$level $side"]} {
          append line [format ", %s %s %.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] $scene \
            [dict get $worst "$level $side"]]
          if {[dict get $worst "$level $side"] < 0} {
            incr failures
          }
        }
      }
    }
    progress "flat timing: $line"
    puts $report $line
  }
}

# Report both resets and, in shift mode, the scan enable
# Reset ends are recovery and removal checks, so setup stands for recovery and hold for removal there.
report_network "fabric reset (recovery/removal)" [get_ports $top(fabric_reset_port)] $top(fabric_reset_root)
if {$mode eq "func"} {
  report_network "compute reset (recovery/removal)" [get_pins -of_objects [get_cells $top(reset_flops)] \
    -filter "direction == output"] $top(reset_root)
} else {
  report_network "compute reset (recovery/removal)" [get_ports $top(reset_port)] $top(reset_root)
  report_network "scan enable" [get_ports $top(scan_enable)] $top(scan_enable)
}

close $report
progress "flat timing: [expr {$failures ? "FAIL, $failures items" : "PASS"}] ($reports/flat_${mode}_$corner.rpt)"
if {$failures} {
  exit 1
}
