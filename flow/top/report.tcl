# Top reports

# Share of the rows taken by standard cells, leaving out the macros that stand outside the rows
proc logic_utilization {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
    }
  }
  return [expr {100.0 * $area / [core_area]}]
}

# Report a stage, with the utilization of the rows
# report_stage counts the macros into its utilization, which at the top says little.
proc report_top_stage {name} {
  global reports
  report_stage $name
  set utilization [logic_utilization]
  progress [format "%s: standard cells fill %.1f%% of the rows" $name $utilization]
  set area [open $reports/$name.area.rpt a]
  puts $area [format "standard cells fill %.1f%% of the rows" $utilization]
  close $area
}
