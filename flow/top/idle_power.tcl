# Power of the top with its tiles over a simulated run

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/settings.tcl

set run $::env(POWER_RUN)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

# Read the typical corner, the tile as logic rather than as a model
read_liberty $kit(cells)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$top(fifo_memory)_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$top(histogram_memory)_typ_1p20V_25C.lib
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design tarpon_sf
progress "power $run: top $::env(POWER_TOP_NETLIST), tile $::env(POWER_TILE_NETLIST)"

# Read the functional clocks with the trees built
set ::clock_tree_built 1
read_sdc constraints/tarpon_sf.func.sdc

# Read the parasitics of each level, the tile's once for each instance
read_spef $::env(POWER_TOP_PARASITICS)
foreach tile $tiles {
  read_spef -path $tile $::env(POWER_TILE_PARASITICS)
}
progress "power $run: parasitics $::env(POWER_TOP_PARASITICS) and $::env(POWER_TILE_PARASITICS)"

# Annotate the simulated activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
with_output_to_variable annotation {report_activity_annotation}
progress "power $run: activity $::env(POWER_ACTIVITY)"

# Sort every leaf instance into its part
# A cell counts as clock tree when one of its outputs is in a clock network, so the clock gates do too.
set parts {top_cells top_clock_tree sram}
foreach tile $tiles {
  lappend parts ${tile}_cells ${tile}_clock_tree
}
foreach part $parts {
  dict set power $part {0.0 0.0 0.0 0.0}
  dict set count $part 0
}
set scene [sta::cmd_scene]
set unannotated 0
set origins {}
set unannotated_file [open $reports/unannotated_$run.txt w]
set pins 0
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set level top
  foreach tile $tiles {
    if {[string match $tile/* $name]} {
      set level $tile
    }
  }
  set clock_cell 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
      set clock_cell 1
    }
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$inst liberty_cell] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {saif user}} {
      incr unannotated
      puts $unannotated_file "[get_full_name $pin] $origin"
    }
  }
  if {[string match RM_* [get_property $inst ref_name]]} {
    set part sram
  } elseif {$clock_cell} {
    set part ${level}_clock_tree
  } else {
    set part ${level}_cells
  }
  set sum {}
  foreach old [dict get $power $part] new [sta::instance_power $inst $scene] {
    lappend sum [expr {$old + $new}]
  }
  dict set power $part $sum
  dict incr count $part
}
close $unannotated_file

# Sum the parts of the summary in mW
proc part_mw {args} {
  global power
  set sum 0.0
  foreach part $args {
    set sum [expr {$sum + [lindex [dict get $power $part] 3] * 1e3}]
  }
  return $sum
}
set tile_parts {}
set tree_parts top_clock_tree
foreach tile $tiles {
  lappend tile_parts ${tile}_cells ${tile}_clock_tree
  lappend tree_parts ${tile}_clock_tree
}
set total [part_mw {*}$parts]

# Write the summary, then every part
set report [open $reports/power_$run.rpt w]
puts $report "summary"
puts $report [format "  %-34s %9.3f mW" total $total]
puts $report [format "  %-34s %9.3f mW" "tiles, each with its clock tree" [part_mw {*}$tile_parts]]
foreach tile $tiles {
  puts $report [format "    %-32s %9.3f mW" $tile [part_mw ${tile}_cells ${tile}_clock_tree]]
}
puts $report [format "  %-34s %9.3f mW" "SRAMs ([dict get $count sram])" [part_mw sram]]
puts $report [format "  %-34s %9.3f mW" "top cells, clock tree aside" [part_mw top_cells]]
puts $report [format "  %-34s %9.3f mW" "clock tree, top and tiles" [part_mw {*}$tree_parts]]
puts $report [format "    %-32s %9.3f mW" top [part_mw top_clock_tree]]
puts $report [format "  %-34s %d of %d" "pins with simulated activity" [expr {$pins - $unannotated}] $pins]
puts $report [format "  %-34s %s" "pins by activity source" $origins]
puts $report ""
puts $report "activity $::env(POWER_ACTIVITY)"
puts $report [format "%-22s %8s %12s %12s %12s %12s" part cells internal_mW switching_mW leakage_mW total_mW]
foreach part $parts {
  lassign [dict get $power $part] internal switching leakage sum
  puts $report [format "%-22s %8d %12.4f %12.4f %12.5f %12.4f" $part [dict get $count $part] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
}
puts $report ""
puts $report $annotation
with_output_to_variable design {report_power -digits 5}
puts $report $design
close $report
progress [format "power %s: total %.3f mW, %d of %d pins annotated (%s)" $run $total \
  [expr {$pins - $unannotated}] $pins $reports/power_$run.rpt]

# Stop when the activity missed more than a twentieth of the pins
if {$unannotated * 20 > $pins} {
  progress "power $run: FAIL, $unannotated pins have no simulated activity ($reports/unannotated_$run.txt)"
  exit 1
}
