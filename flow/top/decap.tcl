# Decap cells in the rows' gaps

# Fill each gap of every row with decap cells, the widest first, leaving clearance sites free at each end
proc place_decaps {masters clearance} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Note the occupied site spans of each row, by the row's height
  set taken [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # Take the masters' widths in sites, widest first
  set sizes {}
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "decap: no cell $name"
    }
    lappend sizes [list $master [$master getWidth]]
  }
  set sizes [lsort -integer -decreasing -index 1 $sizes]

  # Walk every row from west to east and fill the gaps
  set count 0
  set area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set y [$box yMin]
    set spans {}
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} {
          lappend spans $span
        }
      }
    }
    # Keep out of hard placement blockages, such as the rows under a tile's edge
    foreach blockage [$block getBlockages] {
      set keep_out [$blockage getBBox]
      if {![$blockage isSoft] && [$keep_out yMin] < [$box yMax] && [$keep_out yMax] > $y
          && [$keep_out xMax] > [$box xMin] && [$keep_out xMin] < [$box xMax]} {
        lappend spans [list [$keep_out xMin] [$keep_out xMax]]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    lappend spans [list [$box xMax] [$box xMax]]
    set free [$box xMin]
    foreach span $spans {
      lassign $span left right
      if {$left > $free} {
        set x [expr {$free + ($free == [$box xMin] ? 0 : $clearance * $step)}]
        set end [expr {$left - ($left == [$box xMax] ? 0 : $clearance * $step)}]
        foreach size $sizes {
          lassign $size master width
          while {$x + $width <= $end} {
            set inst [odb::dbInst_create $block $master decap_$count]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr count
            set area [expr {$area + $width * [$master getHeight]}]
            set x [expr {$x + $width}]
          }
        }
      }
      set free [expr {max($free, $right)}]
    }
  }
  set units [$block getDbUnitsPerMicron]
  progress [format "decap: %d cells, %.0f um2, in the rows' gaps" $count [expr {$area / double($units * $units)}]]
  return $count
}
