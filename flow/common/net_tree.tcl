# Planned buffer trees

# Return the centre of a pin in um
proc pin_centre {pin} {
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$pin getBBox]
  return [list [expr {[$box xCenter] / $units}] [expr {[$box yCenter] / $units}]]
}

# Return the buffers and inverters behind a net, and the pins that they feed, each with its polarity
proc net_tree_cells {net} {
  global kit
  set cells {}
  set sinks {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue current inverted]
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {![matches_any $master $kit(tree_cells)] || [$inst isDoNotTouch]} {
        lappend sinks $pin $inverted
        continue
      }
      set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]]} {
        lappend sinks $pin $inverted
        continue
      }
      lappend cells $inst
      lappend queue $output [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
    }
  }
  return [list $cells $sinks]
}

# Remove tree cells with the nets that they drive
proc remove_tree_cells {cells} {
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      set other [$pin getNet]
      if {[$pin isOutputSignal] && $other ne "NULL"} {
        foreach load [$other getITerms] {
          $load disconnect
        }
        odb::dbNet_destroy $other
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Take out the buffers and inverters behind a net, so that every pin they fed hangs on the net itself
# A pin behind an odd number of inverters can't be moved, so the net is left as it is if there is one.
proc flatten_net {net} {
  lassign [net_tree_cells $net] cells sinks
  foreach {pin inverted} $sinks {
    if {$inverted} {
      progress "tree: [$net getName] reaches [[$pin getInst] getName] inverted, so it is left as it is"
      return 0
    }
  }
  remove_tree_cells $cells
  foreach {pin inverted} $sinks {
    if {[$pin getNet] eq "NULL"} {
      $pin connect $net
    }
  }
  return [llength $cells]
}

# Plan a tree for each polarity of the pins behind a net
# The buffers and inverters behind the net are taken out. Pins that were behind an odd number of inverters
# hang on one inverter beside the net's driver and get a planned tree of their own, and the others get the
# net's tree. The inverter joins the net only once the net's tree is planned, so that it stays at the root
# and is not grouped with the pins.
proc plan_polarity_trees {net prefix inverter masters fanout {reach 0} {spine ""} {cuts {}}} {
  set block [ord::get_db_block]
  lassign [net_tree_cells $net] cells sinks
  remove_tree_cells $cells
  set inverted_pins {}
  foreach {pin inverted} $sinks {
    if {$inverted} {
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      lappend inverted_pins $pin
    } elseif {[$pin getNet] eq "NULL"} {
      $pin connect $net
    }
  }
  set result [plan_net_tree $net $prefix $masters $fanout $reach $spine $cuts]
  if {![llength $inverted_pins]} {
    return $result
  }

  # Hang the inverted pins on an inverter beside the driver
  set units [expr {double([$block getDbUnitsPerMicron])}]
  lassign [pin_centre [$net getFirstOutput]] x y
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $inverter] ${prefix}_invert]
  set inverted_net [odb::dbNet_create $block ${prefix}_invert_net]
  $root setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $root setPlacementStatus PLACED
  [$root findITerm Y] connect $inverted_net
  foreach pin $inverted_pins {
    $pin connect $inverted_net
  }
  progress "tree: $prefix takes [llength $inverted_pins] inverted pins behind ${prefix}_invert"
  plan_net_tree $inverted_net ${prefix}_invert $masters $fanout $reach $spine $cuts
  [$root findITerm A] connect $net
  return $result
}

# Split points {object x y} into groups of at most size, halving along the longer side
proc split_points {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -real -index $index $points]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_points [lrange $sorted $cut end] $size]]
}

# Put repeaters between a net and a pin that lies further than reach from the net's driver
# The repeaters follow a path that turns at most twice, along the line at height spine if one is given.
proc lay_repeaters {net pin reach master prefix {spine ""}} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  lassign [pin_centre [$net getFirstOutput]] x0 y0
  lassign [pin_centre $pin] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) <= $reach} {
    return 0
  }
  set corners [list $x0 $y0]
  if {$spine ne ""} {
    lappend corners $x0 $spine $x1 $spine
  } else {
    lappend corners $x0 $y1
  }
  lappend corners $x1 $y1
  set stops {}
  set travelled 0.0
  set next_stop $reach
  foreach {xa ya} [lrange $corners 0 end-2] {xb yb} [lrange $corners 2 end] {
    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    while {$next_stop < $travelled + $length} {
      set share [expr {($next_stop - $travelled) / $length}]
      lappend stops [list [expr {$xa + $share * ($xb - $xa)}] [expr {$ya + $share * ($yb - $ya)}]]
      set next_stop [expr {$next_stop + $reach}]
    }
    set travelled [expr {$travelled + $length}]
  }
  set driver_net $net
  set index 0
  foreach stop $stops {
    set hop [odb::dbNet_create $block ${prefix}_${index}_net]
    set repeater [odb::dbInst_create $block $master ${prefix}_$index]
    $repeater setLocation [expr {round([lindex $stop 0] * $units)}] [expr {round([lindex $stop 1] * $units)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $driver_net
    [$repeater findITerm X] connect $hop
    set driver_net $hop
    incr index
  }
  $pin disconnect
  $pin connect $driver_net
  return [llength $stops]
}

# Build a balanced tree of buffers between a net's driver and its loads
# The loads are grouped by location, at most fanout to a group, with a buffer at the middle of each group,
# and the buffers are grouped again the same way until the driver can take them all. masters names the
# buffer of each level from the loads up, and the last one serves every level above. Where cuts are given,
# no group spans one of those x positions, so that each column gets a subtree of its own, which the driver
# takes at the top. Where reach is set, a buffer further than that from its driver gets repeaters at that
# spacing, those of the driver's own branches along the line at height spine if one is given.
proc plan_net_tree {net prefix masters fanout {reach 0} {spine ""} {cuts {}} {row_cuts {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set columns [dict create]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [pin_centre $pin] x y
      set column 0
      foreach cut $cuts {
        if {$x > $cut} {
          incr column
        }
      }
      foreach cut $row_cuts {
        if {$y > $cut} {
          incr column 1000
        }
      }
      dict lappend columns $column [list $pin $x $y]
    }
  }
  set sinks 0
  dict for {column points} $columns {
    incr sinks [llength $points]
  }

  # Group level by level until the driver can take every column's buffers
  set level 0
  set buffers 0
  set repeaters 0
  set top_master [$db findMaster [lindex $masters end]]
  while {1} {
    set count 0
    set widest 0
    dict for {column points} $columns {
      incr count [llength $points]
      set widest [expr {max($widest, [llength $points])}]
    }
    if {$count <= $fanout && ($widest <= 1 || [dict size $columns] == 1)} {
      break
    }
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set group_index 0
    dict for {column points} $columns {
      set next {}
      foreach group [split_points $points $fanout] {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $group {
          set sum_x [expr {$sum_x + [lindex $point 1]}]
          set sum_y [expr {$sum_y + [lindex $point 2]}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set name ${prefix}_${level}_$group_index
        set branch [odb::dbNet_create $block ${name}_net]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $branch
        foreach point $group {
          set pin [lindex $point 0]
          $pin disconnect
          $pin connect $branch
        }
        if {$reach > 0 && $level > 0} {
          foreach point $group {
            incr repeaters [lay_repeaters $branch [lindex $point 0] $reach $top_master \
              ${name}_reach_[lsearch -exact $group $point]]
          }
        }
        set input [$buffer findITerm A]
        $input connect $net
        lappend next [list $input $x $y]
        incr group_index
        incr buffers
      }
      dict set columns $column $next
    }
    incr level
  }

  # Lay repeaters along the driver's own branches
  if {$reach > 0} {
    set branch_index 0
    dict for {column points} $columns {
      foreach point $points {
        incr repeaters [lay_repeaters $net [lindex $point 0] $reach $top_master ${prefix}_reach_$branch_index \
          $spine]
        incr branch_index
      }
    }
  }
  progress "tree: $prefix reaches $sinks pins through $buffers buffers in $level levels, and $repeaters repeaters"
  return [list $level $buffers $repeaters]
}

# Print the depth, buffers, their area and the largest fanout behind a net
proc report_net_tree {label net} {
  global kit
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set level [list $net]
  set depth 0
  set cells 0
  set area 0.0
  set widest 0
  set sinks 0
  while {[llength $level]} {
    set next {}
    foreach current $level {
      set fanout 0
      foreach pin [$current getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        incr fanout
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {![matches_any [$master getName] $kit(tree_cells)]} {
          incr sinks
          continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
      set widest [expr {max($widest, $fanout)}]
    }
    set level $next
    if {[llength $level]} {
      incr depth
    }
  }
  progress [format "tree: %s reaches %d pins through %d buffers (%.0f um2) in %d levels, fanout at most %d" \
    $label $sinks $cells $area $depth $widest]
}

# Return the net behind a port's buffer, giving the buffer another master if one is named
# Where the port's own net feeds more than its one buffer, as the timing-driven placer can leave it, a new port
# buffer takes every load of that net, and the tree planner later takes out the buffers and inverters behind it.
# The port's net is not flattened here, because a pin behind an inverter would leave it as it is.
proc port_tree_net {port {master ""}} {
  set block [ord::get_db_block]
  set net [port_net $port]
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  set buffer ""
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
  } elseif {$master eq ""} {
    error "tree: $port has no single port buffer"
  } else {
    set units [expr {double([$block getDbUnitsPerMicron])}]
    lassign [pin_centre [lindex [[$block findBTerm $port] getBPins] 0]] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_tree_root]
    set output [odb::dbNet_create $block ${port}_tree_root_net]
    $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $buffer setPlacementStatus PLACED
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    progress "tree: $port gets a port buffer of its own"
  }
  if {$master ne ""} {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  return [[$buffer findITerm X] getNet]
}

# Hold or free a tree's buffers and nets, from its root net down
proc hold_net_tree {net hold} {
  global kit
  set queue [list $net]
  set count 0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    [$driver getInst] setDoNotTouch $hold
  }
  while {[llength $queue]} {
    set queue [lassign $queue current]
    $current setDoNotTouch $hold
    foreach pin [$current getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [matches_any [[$inst getMaster] getName] $kit(tree_cells)]} {
        $inst setDoNotTouch $hold
        incr count
        set output [$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $count
}
