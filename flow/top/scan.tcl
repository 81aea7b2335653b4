# Top scan insertion

# Swap every flop for its scan twin, with the scan enable on SCE
# The memories and tiles are sequential macros with no twin, so they are left out of the check that no
# plain register remains.
proc swap_top_flops {enable} {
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
    set name [$inst getName]
    set nets {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$pin getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $kit(scan_twins) $master]] $name]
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
    if {[$master isSequential] && ![$master isBlock] && [$master getName] ni $scan_masters
        && [$inst findITerm GCLK] eq "NULL"} {
      error "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
  }
  return $swapped
}

# Return the scan flops of one clock as {inst x y}
proc clock_scan_flops {clock} {
  set clocked {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set clocked [sta::sta_to_db_inst $cell] 1
  }
  set flops {}
  foreach flop [scan_flops] {
    if {[dict exists $clocked [lindex $flop 0]]} {
      lappend flops $flop
    }
  }
  return $flops
}

# Stitch the scan flops of one clock into the numbered chains by location
# As scan_stitch does for the tile: strips of equal count, west to east, each climbing its west half and
# coming back down its east half, with no synchronizer stage at the end. The top's ports all stand at the
# west end of the south edge, so each chain starts and ends at the foot of its strip.
proc stitch_clock_chains {clock numbers band not_last} {
  set block [ord::get_db_block]
  set flops [lsort -real -index 1 [clock_scan_flops $clock]]
  set total [llength $flops]
  set chains [llength $numbers]
  if {$total < $chains} {
    error "scan: $total flops on $clock for $chains chains"
  }
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set number [lindex $numbers $chain]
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
      error "scan: chain $number holds only flops that may not end it"
    }
    set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]

    # Connect scan_in, then each Q to the next SCD
    set net [port_net "scan_in\[$number\]"]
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

    # Move the scan output onto the last Q, and drop the tie that held it low
    set port [$block findBTerm "scan_out\[$number\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL"} {
      remove_dead_drivers $old
    }
    lappend lengths [llength $order]
  }
  progress "scan: chains $numbers on $clock hold [join $lengths {, }] flops"
  return $lengths
}
