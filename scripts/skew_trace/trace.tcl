# Clock sink trace of the top

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set_thread_count 4
if {[info commands is_spare] eq ""} {
  proc is_spare {name} {
    return [regexp {(^|/)spare_} $name]
  }
}

# Read the layout at the slow corner
set scenes [read_top_corners {slow}]
set scene [lindex $scenes 0]
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/tarpon_sf.func.sdc
set_kit_wire_values
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) ne ""} {
  read_spef -corner $scene $::env(CLOCK_PARASITICS)/$scene.spef
  set wires "extracted wires"
} elseif {[info exists ::env(CLOCK_GLOBAL_ROUTE)]} {
  foreach {layer adjustment} $top(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal $top(min_layer)-$top(max_layer) -clock $top(min_layer)-$top(max_layer)
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}
puts "-- trace: $::env(CLOCK_DB) on $wires"

# Give named cells other masters, for a what-if on the same wires
if {[info exists ::env(RESTORE)]} {
  set handle [open $::env(RESTORE)]
  set restored 0
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      replace_cell [get_cells [lindex $line 0]] [lindex $line 1]
      incr restored
    }
  }
  close $handle
  puts "-- trace: $restored cells given other masters from $::env(RESTORE)"
}

# Read the tile's clock tree tables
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
    regexp $pattern $clock_pin -> template values
    regexp "lu_table_template\\($template\\) \\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
    dict set tables $side [list [split $index ,] [split $values ,]]
  }
  return $tables
}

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

proc arrival {pin {clock clk}} {
  global scene
  set text [with_output_to_variable report {report_arrival -scene $scene -digits 5 $pin}]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc rising_slew {pin} {
  global scene
  set text [with_output_to_variable report {report_slews -scenes $scene -digits 5 $pin}]
  set numbers [regexp -all -inline {\d+\.\d+} $report]
  return [tcl::mathfunc::max {*}$numbers]
}

proc net_length {net} {
  global units
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / $units}]
}

# Walk from a clock pin back to the port, one driver at a time
proc trace_back {inst_name pin_name} {
  global block units
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set stages {}
  while 1 {
    set net [$iterm getNet]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    set length [net_length $net]
    if {$driver eq ""} {
      lappend stages [list PORT [[lindex [$net getBTerms] 0] getName] [$net getName] $length "" ""]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set place [format "%.1f,%.1f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
    lappend stages [list $master [$inst getName] [$net getName] $length \
      [arrival "[$inst getName]/[[$driver getMTerm] getName]"] $place]
    set input ""
    foreach name {A CLK} {
      set candidate [$inst findITerm $name]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    set iterm $input
  }
  return [lreverse $stages]
}

proc show_path {label inst_name pin_name time} {
  set stages [trace_back $inst_name $pin_name]
  set buffers 0
  set gates 0
  set length 0.0
  set masters {}
  foreach stage $stages {
    lassign $stage master name net wire at place
    set length [expr {$length + $wire}]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      incr buffers
      dict incr masters $master
    } elseif {[string match *gcp* $master]} {
      incr gates
    }
  }
  puts [format "-- trace: %s %s/%s at %.3f ns, %d levels (%d buffers, %d gates), path wire %.0f um, %s" \
    $label $inst_name $pin_name $time [expr {[llength $stages] - 1}] $buffers $gates $length $masters]
  foreach stage $stages {
    lassign $stage master name net wire at place
    puts [format "     %-20s %-48s %-10s net %-40s %8.1f um  %s" $master $name $place $net $wire \
      [expr {$at eq "" ? "" : [format %.3f $at]}]]
  }
}

# Time every sink of clk
set tables [tile_tree_tables $top(tile_views)/$top(tile)_slow.lib]
set sinks {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[is_spare $name] || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  set pin_name [lindex [split [get_full_name $pin] /] end]
  set at [arrival $name/$pin_name]
  if {$master eq $top(tile)} {
    set slew [rising_slew $name/$pin_name]
    lappend sinks [list tile_min $name $pin_name [expr {$at + [lookup [dict get $tables min] $slew]}] $at]
    lappend sinks [list tile_max $name $pin_name [expr {$at + [lookup [dict get $tables max] $slew]}] $at]
  } elseif {$master in [list $top(fifo_memory) $top(histogram_memory)]} {
    lappend sinks [list memory $name $pin_name $at $at]
  } else {
    lappend sinks [list register $name $pin_name $at $at]
  }
}
set sinks [lsort -real -index 3 $sinks]
set first [lindex $sinks 0]
set last [lindex $sinks end]
puts [format "-- trace: %d sinks, %.3f to %.3f ns, skew %.3f ns" [llength $sinks] [lindex $first 3] [lindex $last 3] \
  [expr {[lindex $last 3] - [lindex $first 3]}]]

# List the latest and earliest sinks
foreach {label list} [list latest [lreverse [lrange $sinks end-9 end]] earliest [lrange $sinks 0 9]] {
  foreach sink $list {
    lassign $sink kind name pin at pin_at
    puts [format "-- trace: %s %-9s %-60s %.3f ns (pin %.3f)" $label $kind $name/$pin $at $pin_at]
  }
}
show_path latest [lindex $last 1] [lindex $last 2] [lindex $last 3]
show_path earliest [lindex $first 1] [lindex $first 2] [lindex $first 3]
foreach label [split [expr {[info exists ::env(TRACE_EXTRA)] ? $::env(TRACE_EXTRA) : ""}] ","] {
  if {$label ne ""} {
    lassign [split $label /] inst_name pin_name
    show_path extra $inst_name $pin_name [arrival $label]
  }
}

# Group the sinks by the tap above them
proc tap_of {inst_name pin_name} {
  foreach stage [trace_back $inst_name $pin_name] {
    set name [lindex $stage 1]
    if {[regexp {^clk_tap_(\w+?)(_pad\d+)?$} $name -> group]} {
      set tap $group
    }
  }
  return [expr {[info exists tap] ? $tap : "none"}]
}
array set low {}
array set high {}
array set count {}
foreach sink $sinks {
  lassign $sink kind name pin at
  set group [tap_of $name $pin]
  set key "$group $kind"
  if {![info exists low($key)] || $at < $low($key)} {set low($key) $at}
  if {![info exists high($key)] || $at > $high($key)} {set high($key) $at}
  incr count($key)
}
foreach key [lsort [array names low]] {
  puts [format "-- trace: group %-22s %5d sinks %.3f to %.3f ns" $key $count($key) $low($key) $high($key)]
}

# Count the clk network forward from the port
set seen {}
set queue [list [[$block findBTerm clk] getNet]]
set cells {}
set spare_cells {}
set total 0.0
set spare_total 0.0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set spare_branch [regexp {spare_} [$net getName]]
  if {$spare_branch} {
    set spare_total [expr {$spare_total + [net_length $net]}]
  } else {
    set total [expr {$total + [net_length $net]}]
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set output [$inst findITerm X]
      if {$output eq "NULL"} {set output [$inst findITerm Y]}
    } elseif {[$inst findITerm GCLK] ne "NULL" && [[$pin getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      if {$spare_branch || [is_spare [$inst getName]]} {
        dict incr spare_cells $master
      } else {
        dict incr cells $master
      }
      lappend queue [$output getNet]
    }
  }
}
puts "-- trace: clk network cells $cells"
puts "-- trace: clk spare branches $spare_cells"
puts [format "-- trace: clk wire %.0f um, spare branches %.0f um" $total $spare_total]
