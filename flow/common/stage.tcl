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

# Write the database and its DEF
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  progress "saved $build/$name.odb and $build/$name.def"
}

# Sum the placed cell area in um2
proc cell_area {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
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
