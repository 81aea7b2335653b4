# Stage helpers

set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# Print a progress line
proc progress {text} {
  puts "-- $text"
  flush stdout
}

# Run a hook of the layout tool, if the tool layer gives one
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    progress "hook $name"
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

# Tell a spare cell by its name, at any level of the hierarchy
# Spare flops hang behind spare clock gates whose enables are tied low, so no clock edge reaches them.
proc is_spare {name} {
  return [regexp {(^|/)spare_} $name]
}

# Write the database and its DEF
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  progress "saved $build/$name.odb and $build/$name.def"
}

# Sum the placed cell area in um2, fill cells aside
proc cell_area {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
  return $area
}

# Area of the core rows in um2
proc core_area {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [$box dx] * [$box dy] / $units / $units}]
  }
  return $area
}

# Report setup and hold slack, the worst paths and design rules
proc report_stage {name} {
  global reports
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  progress [format "%s: WNS %.3f ns, TNS %.3f ns, worst hold %.3f ns, utilization %.1f%%" \
    $name $setup $tns $hold [expr {100.0 * [cell_area] / [core_area]}]]
  report_worst_slack -max > $reports/$name.timing.rpt
  report_tns >> $reports/$name.timing.rpt
  report_worst_slack -min >> $reports/$name.timing.rpt
  report_checks -path_delay max -group_path_count 20 -format end >> $reports/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 3 >> $reports/$name.timing.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/$name.timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.drv.rpt
  report_design_area > $reports/$name.area.rpt
}

# Report the clock latency and skew at each corner
# Each register's latency is taken midway between its early and late arrival of the rising edge, so the
# skew leaves the derates out. Clock gates are not counted as registers.
proc report_tree {name corners {clock clk}} {
  global reports
  set file [open $reports/$name.clock.rpt w]
  foreach corner $corners {
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      if {[[[ord::get_db] findMaster [get_property [get_property $pin instance] ref_name]] findMTerm GCLK] ne "NULL"} {
        continue
      }
      set text [with_output_to_variable arrival {report_arrival -scene $corner -digits 4 $pin}]
      if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late]} {
        lappend latencies [expr {($early + $late) / 2}]
      }
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set line [format "%s: %s at %s, %d registers, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $name $clock $corner [llength $latencies] $low $high $mean [expr {$high - $low}]]
    progress $line
    puts $file $line
  }
  close $file
  foreach corner $corners {
    report_clock_latency -clock $clock -corner $corner >> $reports/$name.clock.rpt
    report_clock_skew -clock $clock -corner $corner >> $reports/$name.clock.rpt
    report_clock_skew -hold -clock $clock -corner $corner >> $reports/$name.clock.rpt
  }
}

# Count the violations in a report of the detailed router
proc count_violations {file} {
  set count 0
  if {[file exists $file]} {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type*" [string trim $line]]} {
        incr count
      }
    }
    close $handle
  }
  return $count
}

# Extract the routed wires and time each corner with its own spread of capacitance
# The extraction rules of the kit are nominal. The slow corner takes 12% more capacitance and the fast one
# 12% less, as the sign-off timing does.
proc read_extracted_parasitics {corners {folder parasitics}} {
  global kit build
  set spread {slow 1.12 typ 1.0 fast 0.88}
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
  file mkdir $build/$folder
  write_spef $build/$folder/nominal.spef
  set handle [open $build/$folder/nominal.spef]
  set text [read $handle]
  close $handle
  foreach corner $corners {
    set scale [dict get $spread [lindex [split $corner _] 0]]
    set file $build/$folder/$corner.spef
    set handle [open $file w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $handle
    read_spef -corner $corner $file
  }
  progress "parasitics: extracted, capacitance scaled by corner"
}
