# Scan insertion by database edits

# Return the net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Swap every flop for its scan twin, with the scan enable on SCE
# The twin keeps the flop's name and nets, so the equivalence and sign-off checks still pair it with the RTL
# register. SCD stays open until the chains are stitched after placement.
proc scan_swap {enable} {
  global kit
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $kit(scan_twins) $master]} {
      continue
    }
    set twin [$db findMaster [dict get $kit(scan_twins) $master]]
    set name [$inst getName]
    set nets {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$pin getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    incr swapped
  }

  # Check that no plain register is left
  set scan_masters [dict values $kit(scan_twins)]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master getName] ni $scan_masters && [$inst findITerm GCLK] eq "NULL"} {
      error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
  }
  return $swapped
}

# Return the scan flops as {inst x y}, by the centre of each
proc scan_flops {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
    lappend flops [list $inst $x $y]
  }
  return $flops
}

# Order flops in bands of height band, south to north, turning at each band's end
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# Tell whether a name matches one of the patterns
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Remove the cells that drive only a net that nothing reads any more
proc remove_dead_drivers {net} {
  set block [ord::get_db_block]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set drivers {}
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    foreach inst $drivers {
      set inputs {}
      foreach pin [$inst getITerms] {
        set other [$pin getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$pin isOutputSignal] && $other ne $net} {
          set inputs {}
          break
        }
        if {[$pin isInputSignal]} {
          lappend inputs $other
        }
      }
      progress "scan: removed [$inst getName] ([[$inst getMaster] getName]), which drove only [$net getName]"
      odb::dbInst_destroy $inst
      lappend pending {*}$inputs
    }
    odb::dbNet_destroy $net
  }
}

# Stitch the scan flops into balanced chains by location
# The flops are split into vertical strips of equal count, one strip a chain. Each chain runs up the west half
# of its strip and down the east half, so that both of its ends lie at the south edge beside its ports. A flop
# whose name matches a pattern of not_last never ends a chain.
proc scan_stitch {chains scan_in scan_out band not_last} {
  set block [ord::get_db_block]
  set flops [lsort -real -index 1 [scan_flops]]
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total flops for $chains chains"
  }
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -real -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -real -index 1 [lrange $strip $half end]]
    set order [concat [serpentine $west $band] [lreverse [serpentine $east $band]]]

    # Keep a synchronizer stage off the end of the chain
    set keep [expr {[llength $order] - 1}]
    while {$keep >= 0 && [matches_any [[lindex $order $keep 0] getName] $not_last]} {
      incr keep -1
    }
    if {$keep < 0} {
      error "scan: chain $chain holds only flops that may not end it"
    }
    set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]

    # Connect scan_in, then each Q to the next SCD
    set net [port_net "$scan_in\[$chain\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
      }
    }

    # Move the scan output onto the last Q
    set port [$block findBTerm "$scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL"} {
      remove_dead_drivers $old
    }
    lappend lengths [llength $order]
  }
  progress "scan: $chains chains of [join $lengths {, }] flops"
  return $lengths
}

# Print the depth, cells and largest fanout of the tree behind the scan enable
proc report_enable_tree {enable} {
  global kit
  set level [list [port_net $enable]]
  set depth 0
  set cells 0
  set widest 0
  set sinks 0
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set fanout 0
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        incr fanout
        set inst [$pin getInst]
        if {![matches_any [[$inst getMaster] getName] $kit(tree_cells)]} {
          incr sinks
          continue
        }
        incr cells
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
      set widest [expr {max($widest, $fanout)}]
    }
    set level $next
    incr depth
  }
  progress "scan: $enable reaches $sinks pins through $cells buffers and inverters in $depth levels, fanout at most $widest"
}
