# Repairs on the routed top

# Note each cell's place and master, to find what the repairs touch
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# Repair what is left, then reroute the nets of every cell that was added, moved, resized or removed
proc repair_routed {late early drv hold_margin {changes {}}} {
  global block reports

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
  uplevel #0 $changes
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

# Find the register clock pins over a slew limit that stand far from their driver, by driver
# Spare flops are left out, since their gates are off and sign-off sees no clock at them.
proc far_clock_pins {slew reach} {
  global block
  set found {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[get_property $pin slew_max] <= $slew || [string match spare_* $name]} {
      continue
    }
    set iterm [[$block findInst $name] findITerm [get_property $pin lib_pin_name]]
    set driver [[$iterm getNet] getFirstOutput]
    lassign [pin_centre $iterm] x y
    lassign [pin_centre $driver] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      dict lappend found [[$iterm getNet] getName] [list $iterm $x $y]
    }
  }
  return $found
}

# Put a buffer among the far clock pins of each net, at their centre
# A buffer that the legalizer can only place more than 20 um from that centre is taken out again, since in a
# full channel the next gap can be behind a bank, and the pins stay on their net.
proc buffer_far_clock_pins {found master} {
  global block
  set db [ord::get_db]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set placed {}
  dict for {net_name points} $found {
    set net [$block findNet $net_name]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / [llength $points]}]

    # Clear the decap cells round the spot, so that a gap is found there if the logic leaves one
    foreach inst [$block getInsts] {
      if {![string match decap_* [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] > ($x - 10.0) * $units && [$box xMin] < ($x + 10.0) * $units
          && [$box yMax] > ($y - 4.0) * $units && [$box yMin] < ($y + 4.0) * $units} {
        odb::dbInst_destroy $inst
      }
    }

    set far_net [odb::dbNet_create $block ${net_name}_far]
    $far_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster $master] ${net_name}_far_buffer]
    $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    foreach point $points {
      [lindex $point 0] disconnect
      [lindex $point 0] connect $far_net
    }
    lappend placed [list $buffer $net $far_net $points $x $y]
  }
  detailed_placement

  # Keep the buffers that stand by their pins
  foreach entry $placed {
    lassign $entry buffer net far_net points x y
    lassign [pin_centre [$buffer findITerm X]] buffer_x buffer_y
    set moved [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$moved > 20.0} {
      foreach point $points {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      progress [format "eco: no room by the %d clock pins of %s, %.1f um away, left on their net" \
        [llength $points] [$net getName] $moved]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $far_net
      continue
    }
    progress [format "eco: %d clock pins of %s under %s at %.1f %.1f" [llength $points] [$net getName] \
      [$buffer getName] $buffer_x $buffer_y]
    foreach point $points {
      lappend ::far_clock_pins [get_pins -of_objects [get_cells [[[lindex $point 0] getInst] getName]] \
        -filter "is_clock"]
    }
  }

  # Ask the hold repair for more at the buffered registers, whose clock is now later than their neighbours'
  # A session with both corners reads the fast corner's hold high, and sign-off found 1 ps on such a path.
  if {[info exists ::far_clock_pins] && [llength $::far_clock_pins] && $::far_clock_hold_uncertainty > 0} {
    set_clock_uncertainty -hold $::far_clock_hold_uncertainty $::far_clock_pins
  }
}
