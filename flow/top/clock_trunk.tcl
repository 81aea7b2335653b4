# Top clock trunk

# Lay a chain of trunk buffers from a net along a path that turns at the given corners
# The buffers stand evenly along the path, at most reach um apart, the last one at its end. The net of the
# last buffer is returned.
proc trunk_run {net name corners master} {
  global top block db units trunk_cells trunk_nets
  set total 0.0
  foreach {xa ya} [lrange $corners 0 end-2] {xb yb} [lrange $corners 2 end] {
    set total [expr {$total + abs($xb - $xa) + abs($yb - $ya)}]
  }
  set hops [expr {max(1, int(ceil($total / $top(trunk_reach))))}]
  set stops {}
  set travelled 0.0
  set next_stop [expr {$total / $hops}]
  foreach {xa ya} [lrange $corners 0 end-2] {xb yb} [lrange $corners 2 end] {
    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    while {[llength $stops] < $hops - 1 && $next_stop < $travelled + $length} {
      set share [expr {($next_stop - $travelled) / $length}]
      lappend stops [list [expr {$xa + $share * ($xb - $xa)}] [expr {$ya + $share * ($yb - $ya)}]]
      set next_stop [expr {$next_stop + $total / $hops}]
    }
    set travelled [expr {$travelled + $length}]
  }
  lappend stops [lrange $corners end-1 end]
  set index 0
  foreach stop $stops {
    set cell_name [expr {$index == [llength $stops] - 1 ? $name : "${name}_$index"}]
    set output [odb::dbNet_create $block ${cell_name}_net]
    set inst [odb::dbInst_create $block [$db findMaster $master] $cell_name]
    $inst setLocation [expr {round([lindex $stop 0] * $units)}] [expr {round([lindex $stop 1] * $units)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    lappend trunk_cells $inst
    lappend trunk_nets $output
    set net $output
    incr index
  }
  return $net
}

# Find the tap that feeds a clock pin, back through the tree's buffers and the clock gates
proc tap_of {pin} {
  global tap_drivers
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    dict for {group name} $tap_drivers {
      if {[$inst getName] eq $name} {
        return $group
      }
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Arrival of the rising clock edge at a pin, midway between early and late
proc clock_arrival {pin scene} {
  set text [with_output_to_variable report {report_arrival -scene $scene -digits 5 $pin}]
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $report -> early late]} {
    error "cts: no rising clk edge reaches [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Read the middle of a tile's own insertion, from its clock tree path tables at a slew at its clock pin
proc tile_insertion {file slew} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set clock_pin [string range $text $start [string first "pin(" $text [expr {$start + 10}]]]
  set sum 0.0
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]+)\"\\)"
    if {![regexp $pattern $clock_pin -> template values]} {
      error "cts: $file has no ${side}_clock_tree_path on clk"
    }
    regexp "lu_table_template\\($template\\) \\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
    set index [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 1}]
    for {set point 1} {$point < $last && $slew > [lindex $index $point]} {incr point} {}
    set x0 [lindex $index [expr {$point - 1}]]
    set x1 [lindex $index $point]
    set y0 [lindex $values [expr {$point - 1}]]
    set y1 [lindex $values $point]
    set sum [expr {$sum + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return [expr {$sum / 2}]
}

# Find each tap group's span of clock arrival at the top's registers and memory pins, and each tile's by its
# own insertion
proc group_spans {scene corner} {
  global top block tiles
  set spans {}
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {[$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] getName] eq $top(tile) || [is_spare [$inst getName]]} {
      continue
    }
    set group [tap_of [$inst findITerm [get_property $pin lib_pin_name]]]
    if {$group eq ""} {
      error "cts: [get_full_name $pin] hangs on no tap"
    }
    set time [clock_arrival $pin $scene]
    if {![dict exists $spans $group]} {
      dict set spans $group [list $time $time]
    }
    lassign [dict get $spans $group] low high
    dict set spans $group [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
  }
  foreach tile $tiles {
    set pin [get_pins [$tile getName]/clk]
    set text [with_output_to_variable report {report_slews -scenes $scene -digits 5 $pin}]
    set slew [tcl::mathfunc::max {*}[regexp -all -inline {\d+\.\d+} $report]]
    set time [expr {[clock_arrival $pin $scene] + \
      [tile_insertion $top(tile_views)/$top(tile)_$corner.lib $slew]}]
    dict set spans tile[lsearch $tiles $tile] [list $time $time]
  }
  return $spans
}

# Put pads of small buffers in front of a tap's driver
proc pad_tap {driver count} {
  global top block db
  set inst [$block findInst $driver]
  $inst setDoNotTouch 0
  set input [$inst findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set number 0
    while {[$block findInst ${driver}_pad$number] ne "NULL"} {
      incr number
    }
    set pad [odb::dbInst_create $block [$db findMaster $top(pad_buffer)] ${driver}_pad$number]
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
    set hop [odb::dbNet_create $block ${driver}_pad${number}_net]
    $input disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $hop
    $input connect $hop
  }
  $inst setDoNotTouch 1
}

# Find the spine, the channels and the columns
# The spine runs along the middle of the south band, the risers up the channels between tiles, and the north
# runs along the middle of the FIFO band. Each tile's clock pin sets its column.
set spine [expr {([[[$block findInst $top(spine_below)] getBBox] yMax] + \
  [[[$block findInst $top(spine_above)] getBBox] yMin]) / 2.0 / $units}]
set north [expr {([[[$block findInst $top(fifo_below)] getBBox] yMax] + \
  [[[$block findInst $top(fifo_above)] getBBox] yMin]) / 2.0 / $units}]
# The Tarpon-SF-SP part has a second row of north taps, in the channel of the upper pair of bank rows
set upper_taps [info exists top(upper_below)]
if {$upper_taps} {
  set upper [expr {([[[$block findInst $top(upper_below)] getBBox] yMax] + \
    [[[$block findInst $top(upper_above)] getBBox] yMin]) / 2.0 / $units}]
  set upper_split [expr {([[[$block findInst $top(fifo_above)] getBBox] yMax] + \
    [[[$block findInst $top(upper_below)] getBBox] yMin]) / 2.0 / $units}]
}
set tiles {}
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $top(tile)} {
    lappend tiles [list [$inst getName] [expr {[[$inst getBBox] xMin] / $units}]]
  }
}
set tiles [lmap entry [lsort -real -index 1 $tiles] {$block findInst [lindex $entry 0]}]
if {[llength $tiles] != 4} {
  error "cts: the trunk is laid out for four tiles, found [llength $tiles]"
}
foreach tile $tiles {
  lappend columns [lindex [pin_centre [$tile findITerm clk]] 0]
}
set channels {}
foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
  lappend channels [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0 / $units}]
}

# Sort the sinks of clk by the region that will feed them
# Each column has a south tap for the south band and a north tap for the feed strip, the FIFO band and the
# north strip. The west strip goes with the first column and the east strip with the last.
set clock_net [$block findNet clk]
set middle [expr {([[[lindex $tiles 0] getBBox] yMin] + [[[lindex $tiles 0] getBBox] yMax]) / 2.0 / $units}]
array unset tap_sinks
foreach pin [$clock_net getITerms] {
  if {![$pin isInputSignal]} {
    continue
  }
  set inst [$pin getInst]
  if {[[$inst getMaster] getName] eq $top(tile)} {
    set tap_sinks(tile[lsearch $tiles $inst]) $pin
    continue
  }
  lassign [pin_centre $pin] x y
  set column 0
  foreach cut $channels {
    if {$x > $cut} {
      incr column
    }
  }
  set region [expr {$y > $middle ? "north" : "south"}]
  if {$upper_taps && $y > $upper_split} {
    set region upper
  }
  lappend tap_sinks($region$column) $pin
}

# Lay the trunk from the clock pin to the centre of the spine, then to the middle of each half
set trunk_cells {}
set trunk_nets {}
lassign [pin_centre [lindex [[$block findBTerm clk] getBPins] 0]] pin_x pin_y
set root_x [expr {$pin_x + $top(trunk_root_offset)}]
set root_y [expr {$pin_y + $top(trunk_root_offset)}]
set root [trunk_run $clock_net clk_trunk_root [list $root_x $root_y $root_x $root_y] $top(trunk_buffer)]
set centre_x [lindex $channels 1]
set centre [trunk_run $root clk_trunk_centre [list $root_x $root_y $root_x $spine $centre_x $spine] \
  $top(trunk_buffer)]
set halves {}
foreach half {0 1} channel [list [lindex $channels 0] [lindex $channels 2]] {
  lappend halves [trunk_run $centre clk_trunk_half$half [list $centre_x $spine $channel $spine] $top(trunk_buffer)]
}

# Branch each half to its two columns along the spine, and up its channel to the FIFO band
# A column's branch point feeds the tap of the south band and the tile's own driver below its clock pin, so
# the tile's clock leaves the trunk ahead of the top's registers by the tree below the tap.
set tap_drivers {}
# Where banks cover the channel above the tiles, the riser turns in the feed strip to its corridor beside them.
foreach half {0 1} half_net $halves channel [list [lindex $channels 0] [lindex $channels 2]] {
  if {[info exists top(riser_x)]} {
    set riser_x [lindex $top(riser_x) $half]
    set feed [expr {([[[lindex $tiles 0] getBBox] yMax] + [[[$block findInst $top(fifo_below)] getBBox] yMin]) \
      / 2.0 / $units}]
    set path [list $channel $spine $channel $feed $riser_x $feed $riser_x $north]
  } else {
    set riser_x $channel
    set path [list $channel $spine $channel $north]
  }
  set riser [trunk_run $half_net clk_trunk_riser$half $path $top(trunk_buffer)]
  if {$upper_taps} {
    set riser_upper [trunk_run $riser clk_trunk_upper$half [list $riser_x $north $riser_x $upper] $top(trunk_buffer)]
  }
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    set x [lindex $columns $column]
    set point [trunk_run $half_net clk_trunk_south$column [list $channel $spine $x $spine] $top(trunk_buffer)]
    trunk_run $point clk_tap_south$column [list $x $spine $x $spine] $top(tap_buffer)
    dict set tap_drivers south$column clk_tap_south$column

    # Drive the tile's clock pin from just below its keep-out
    set tile [lindex $tiles $column]
    set tile_y [expr {[lindex [pin_centre [$tile findITerm clk]] 1] - $top(tile_pin_keepout) - 2 * $kit(row_height)}]
    trunk_run $point clk_tap_tile$column [list $x $spine $x $tile_y] $top(tile_driver)
    dict set tap_drivers tile$column clk_tap_tile$column

    trunk_run $riser clk_tap_north$column [list $riser_x $north $x $north] $top(tap_buffer)
    dict set tap_drivers north$column clk_tap_north$column
    if {$upper_taps && [info exists tap_sinks(upper$column)]} {
      trunk_run $riser_upper clk_tap_upper$column [list $riser_x $upper $x $upper] $top(tap_buffer)
      dict set tap_drivers upper$column clk_tap_upper$column
    }
  }
}

# Move the sinks onto their taps
# A held cell, such as a flop of the reset synchronizer, is freed for the move.
dict for {group driver} $tap_drivers {
  set net [[[$block findInst $driver] findITerm X] getNet]
  if {![info exists tap_sinks($group)]} {
    error "cts: no sink for the tap $group"
  }
  foreach pin $tap_sinks($group) {
    set held [[$pin getInst] isDoNotTouch]
    [$pin getInst] setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    [$pin getInst] setDoNotTouch $held
  }
  progress "cts: tap $group drives [llength $tap_sinks($group)] sinks"
}
foreach pin [$clock_net getITerms] {
  if {[$pin getInst] ne [$block findInst clk_trunk_root] && [$pin isInputSignal]} {
    error "cts: [[$pin getInst] getName] is left on clk"
  }
}

# Widen the trunk's wires
create_ndr -name clock_trunk -width $top(trunk_width) -spacing $top(trunk_spacing)
foreach net $trunk_nets {
  if {[string match clk_tap_* [$net getName]]} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
}
progress "cts: trunk of [llength $trunk_cells] buffers with [dict size $tap_drivers] taps"
