# Top clock report

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set_thread_count 4

# Take the limits from the settings, or tightened ones from the environment
set limit(insertion) $top(clock_insertion_limit)
set limit(skew) $top(clock_skew_limit)
lassign $top(memory_lead) limit(lead_low) limit(lead_high)
lassign $top(port_skew) limit(port_share) limit(port_least)
foreach name [array names limit] {
  if {[info exists ::env(CLOCK_LIMIT_[string toupper $name])]} {
    set limit($name) $::env(CLOCK_LIMIT_[string toupper $name])
  }
}

# Read the layout at every corner
set corners {slow typ fast}
set scenes [read_top_corners $corners]
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/tarpon_sf.func.sdc
set_kit_wire_values
set block [ord::get_db_block]

# Read the extracted parasitics where the routed top has them, else estimate them from the placement
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) ne ""} {
  foreach scene $scenes {
    read_spef -corner $scene $::env(CLOCK_PARASITICS)/$scene.spef
  }
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
progress "clock report: $::env(CLOCK_DB) at $scenes on $wires"

# Read the tile's clock tree delay tables from its timing view of one corner
# Each table gives the delay from the clock pin to the tile's earliest (min) or latest (max) register
# against the slew at the pin.
proc tile_tree_tables {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set end [string first "pin(" $text [expr {$start + 10}]]
  set clock_pin [string range $text $start $end]
  set tables {}
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]+)\"\\)"
    if {![regexp $pattern $clock_pin -> template values]} {
      error "clock report: $file has no ${side}_clock_tree_path on clk"
    }
    if {![regexp "lu_table_template\\($template\\) \\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
      error "clock report: $file has no template $template"
    }
    dict set tables $side [list [split $index ,] [split $values ,]]
  }
  return $tables
}

# Look up a table at a slew, linearly between its points
proc lookup {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set point 1} {$point < $last && $slew > [lindex $index $point]} {incr point} {}
  set x0 [lindex $index [expr {$point - 1}]]
  set x1 [lindex $index $point]
  set y0 [lindex $values [expr {$point - 1}]]
  set y1 [lindex $values $point]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Arrival of the rising clock edge at a pin, midway between early and late, so that the derates drop out
proc arrival {pin scene {clock clk}} {
  set text [with_output_to_variable report {report_arrival -scene $scene -digits 5 $pin}]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
    error "clock report: no rising $clock edge reaches $pin"
  }
  return [expr {($early + $late) / 2}]
}

# Largest rising slew at a pin
proc rising_slew {pin scene} {
  set text [with_output_to_variable report {report_slews -scenes $scene -digits 5 $pin}]
  set numbers [regexp -all -inline {\d+\.\d+} $report]
  if {[llength $numbers] < 2} {
    error "clock report: no slew at $pin"
  }
  return [tcl::mathfunc::max {*}$numbers]
}

# Sort the clock pins of one clock: registers, memories and tiles, leaving out clock gates
proc clock_sinks {clock} {
  global top
  set sinks {registers {} memories {} tiles {}}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    set master [[$inst getMaster] getName]
    if {[is_spare [$inst getName]]} {
      continue
    }
    if {$master eq $top(tile)} {
      dict lappend sinks tiles [get_full_name $pin]
    } elseif {$master in [list $top(fifo_memory) $top(histogram_memory)]} {
      dict lappend sinks memories [get_full_name $pin]
    } elseif {[$inst findITerm GCLK] eq "NULL"} {
      dict lappend sinks registers [get_full_name $pin]
    }
  }
  return $sinks
}

# Find the flops that take a memory's read data, through buffers only
# With select_depth above 0, the search also passes that many levels of other logic, such as a bank select.
proc read_flops {net {select_depth 0}} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$pin getMTerm] getName] eq "D"} {
      lappend found [$inst getName]
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      lappend found {*}[read_flops [[$inst findITerm X] getNet] $select_depth]
    } elseif {$select_depth > 0 && ![$master isSequential]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[read_flops [$output getNet] [expr {$select_depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Find the registers at the ports, as the ends of timed paths from inputs and the starts of those to outputs
# Ports that the constraints hold constant start no path.
proc port_registers {} {
  set found {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_property [get_property $path endpoint] instance]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property -quiet $start instance] ne ""} {
      dict set found [get_full_name [get_property $start instance]] 1
    }
  }
  return $found
}

# Record one item and print it
# A relation of <= or >= holds the value to the limit, and "within" holds a pair of values to a pair of limits.
set failures 0
set lines {}
proc item {name value limit relation detail} {
  global failures lines
  switch -- $relation {
    <= {set pass [expr {$value <= $limit + 1e-9}]}
    >= {set pass [expr {$value >= $limit - 1e-9}]}
    within {
      set pass [expr {[lindex $value 0] >= [lindex $limit 0] - 1e-9 && [lindex $value 1] <= [lindex $limit 1] + 1e-9}]
      set value [format "%.3f to %.3f" {*}$value]
      set limit [format "%.3f to %.3f" {*}$limit]
    }
  }
  if {[string is double $value]} {
    set value [format %.3f $value]
    set limit [format %.3f $limit]
  }
  set line [format "%-4s %-46s %14s ns %-6s %14s ns  %s" [expr {$pass ? "PASS" : "FAIL"}] $name $value $relation \
    $limit $detail]
  if {!$pass} {
    incr failures
  }
  lappend lines $line
  progress $line
}

# Gather the sinks of the compute clock
set sinks [clock_sinks clk]
set tiles [lsort [dict get $sinks tiles]]
set memories [lsort [dict get $sinks memories]]
set registers [dict get $sinks registers]
progress "clock report: clk reaches [llength $registers] registers, [llength $memories] memory clock pins and\
  [llength $tiles] tiles"

# Find each memory's read-data flops
set select_depth [expr {[info exists top(read_select_depth)] ? $top(read_select_depth) : 0}]
foreach pin $memories {
  set memory [file dirname $pin]
  if {[info exists readers($memory)]} {
    continue
  }
  set inst [$block findInst $memory]
  set flops {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {([string match B_DOUT* $pin_name] || ($select_depth > 0 && [string match A_DOUT* $pin_name])) \
        && [$iterm getNet] ne "NULL"} {
      lappend flops {*}[read_flops [$iterm getNet] $select_depth]
    }
  }
  if {![llength $flops]} {
    error "clock report: $memory drives no read-data flop"
  }
  set readers($memory) [lsort -unique $flops]
}

# Find the registers at the ports of each clock
set at_port_cells [port_registers]
foreach clock {clk hclk} {
  set at_ports($clock) {}
  foreach pin [dict get [clock_sinks $clock] registers] {
    if {[dict exists $at_port_cells [file dirname $pin]]} {
      lappend at_ports($clock) $pin
    }
  }
}

foreach corner $corners scene $scenes {
  set period(clk) [get_property [get_clocks clk] period]
  set period(hclk) [get_property [get_clocks hclk] period]

  # Time every register and memory clock pin
  array unset at
  foreach pin [concat $registers $memories] {
    set at($pin) [arrival $pin $scene]
  }
  set top_times [lmap pin $registers {set at($pin)}]
  set mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  set low [tcl::mathfunc::min {*}$top_times]
  set high [tcl::mathfunc::max {*}$top_times]
  set memory_times [lmap pin $memories {set at($pin)}]
  progress [format "clock report: %s, top registers %.3f to %.3f ns (mean %.3f), memory pins %.3f to %.3f ns" \
    $scene $low $high $mean [tcl::mathfunc::min {*}$memory_times] [tcl::mathfunc::max {*}$memory_times]]

  # Add each tile's own tree to the arrival at its clock pin
  set tables [tile_tree_tables $top(tile_views)/$top(tile)_$corner.lib]
  set all_low [tcl::mathfunc::min $low {*}$memory_times]
  set all_high [tcl::mathfunc::max $high {*}$memory_times]
  foreach pin $tiles {
    set pin_time [arrival $pin $scene]
    set slew [rising_slew $pin $scene]
    set tile_low($pin) [expr {$pin_time + [lookup [dict get $tables min] $slew]}]
    set tile_high($pin) [expr {$pin_time + [lookup [dict get $tables max] $slew]}]
    set all_low [expr {min($all_low, $tile_low($pin))}]
    set all_high [expr {max($all_high, $tile_high($pin))}]
    progress [format "clock report: %s, %s at %.3f ns (slew %.3f), its registers %.3f to %.3f ns" \
      $scene $pin $pin_time $slew $tile_low($pin) $tile_high($pin)]
  }

  # Judge insertion and skew over the whole domain
  item "insertion/clk/$corner" $all_high $limit(insertion) <= "latest register or memory clock pin, tiles included"
  item "skew/clk/$corner" [expr {$all_high - $all_low}] $limit(skew) <= \
    [format "%.3f to %.3f ns, tiles and memories included" $all_low $all_high]

  # Judge each tile against the top's own registers and memories
  foreach pin $tiles {
    set tile [file dirname $pin]
    set low_with [expr {min($low, $tile_low($pin), [tcl::mathfunc::min {*}$memory_times])}]
    set high_with [expr {max($high, $tile_high($pin), [tcl::mathfunc::max {*}$memory_times])}]
    item "insertion/$tile/$corner" $tile_high($pin) $limit(insertion) <= \
      [format "tile's registers %.3f to %.3f ns" $tile_low($pin) $tile_high($pin)]
    item "skew/$tile/$corner" [expr {$high_with - $low_with}] $limit(skew) <= \
      [format "against the top's registers and memories, %+.3f ns from their mean" \
        [expr {($tile_low($pin) + $tile_high($pin)) / 2 - $mean}]]
  }

  # Judge each memory's clock pins against its read-data flops
  foreach memory [lsort [array names readers]] {
    set names [lmap pin {A_CLK B_CLK} {expr {[info exists at($memory/$pin)] ? $pin : [continue]}}]
    set pins [lmap pin $names {set at($memory/$pin)}]
    set times [lmap flop $readers($memory) {arrival $flop/CLK $scene}]
    set first [expr {[tcl::mathfunc::min {*}$times] - [tcl::mathfunc::max {*}$pins]}]
    set last [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$pins]}]
    item "memory_lead/[file rootname $memory]/$corner" [list $first $last] [list $limit(lead_low) $limit(lead_high)] \
      within [format "%d read flops after %s" [llength $readers($memory)] [join $names " and "]]
  }

  # Judge the registers at ports against their clock's mean
  foreach clock {clk hclk} {
    set times {}
    foreach pin [dict get [clock_sinks $clock] registers] {
      lappend times [arrival $pin $scene $clock]
    }
    set clock_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set worst_pin ""
    foreach pin $at_ports($clock) {
      set off [expr {abs([arrival $pin $scene $clock] - $clock_mean)}]
      if {$off > $worst} {
        set worst $off
        set worst_pin $pin
      }
    }
    set bar [expr {max($limit(port_share) * $period($clock), $limit(port_least))}]
    item "port_skew/$clock/$corner" $worst $bar <= \
      [format "%d port registers, worst %s, mean %.3f ns" [llength $at_ports($clock)] $worst_pin $clock_mean]
    if {$clock eq "hclk"} {
      item "insertion/hclk/$corner" [tcl::mathfunc::max {*}$times] $limit(insertion) <= "own tree"
      item "skew/hclk/$corner" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
        $limit(skew) <= [format "%d registers" [llength $times]]
    }
  }
}

# Write the report and end with the verdict
set name [file rootname [file tail $::env(CLOCK_DB)]]
set file $reports/$name.clock_check.rpt
if {[info exists ::env(CLOCK_REPORT)]} {
  set file $::env(CLOCK_REPORT)
}
set handle [open $file w]
puts $handle "Clock report of $::env(CLOCK_DB) on $wires"
puts $handle [format "Limits: insertion %.3f ns, skew %.3f ns, memory pin %.3f to %.3f ns ahead of its read flops" \
  $limit(insertion) $limit(skew) $limit(lead_low) $limit(lead_high)]
puts $handle [join $lines "\n"]
puts $handle [expr {$failures ? "FAIL: $failures items" : "PASS"}]
close $handle
progress "clock report: [expr {$failures ? "FAIL, $failures items" : "PASS"}] ($file)"
if {$failures} {
  exit 1
}
