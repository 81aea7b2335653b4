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
proc repair_routed {late early drv hold_margin} {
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
