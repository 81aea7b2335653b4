# Top straps over the tiles

# The top's TopMetal1 and TopMetal2 straps cross each tile, whose own grid ends in Metal5, in lanes that the
# tile keeps free of fill. A lane repeats every half pitch of the top's grid, which holds one VDD and one VSS
# strap a pitch. The TopMetal1 period divides the tiles' column pitch (759.36 um is 32 periods), so that every
# tile sees its lanes in the same places.
set straps(TopMetal1) {axis x phase 11.865 period 23.73 width 3.0}
set straps(TopMetal2) {axis y phase 12.5 period 25.0 width 3.0}

# Fill keeps this far from a lane's strap, the kit's TopMetal fill space to TopMetal with 0.1 um in hand
set straps(fill_space) 3.1

# Arguments of flow/common/fill.py that keep the lanes free
proc strap_lanes {} {
  global straps
  set arguments {}
  foreach layer {TopMetal1 TopMetal2} {
    dict with straps($layer) {
      lappend arguments --lanes $layer:$axis:$phase:$period:$width
    }
  }
  return $arguments
}

# Block TopMetal1 and TopMetal2 between the lanes in a tile's abstract
# The abstract writer leaves fill out, or blocks a whole layer that holds any, so these layers' obstructions
# are written here from the lanes.
proc block_fill_lanes {lef block} {
  global straps
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set die_width [expr {[$die dx] / $units}]
  set die_height [expr {[$die dy] / $units}]
  set lines {}
  foreach layer {TopMetal1 TopMetal2} {
    set axis [dict get $straps($layer) axis]
    set period [dict get $straps($layer) period]
    set phase [dict get $straps($layer) phase]
    set half [expr {[dict get $straps($layer) width] / 2.0 + $straps(fill_space)}]
    set span [expr {$axis eq "x" ? $die_width : $die_height}]
    set centre [expr {$phase - ceil($phase / $period) * $period}]
    lappend lines "    LAYER $layer ;"
    while {$centre - $half < $span} {
      set low [expr {max(0.0, $centre + $half)}]
      set high [expr {min($span, $centre + $period - $half)}]
      if {$high > $low} {
        if {$axis eq "x"} {
          lappend lines [format "     RECT  %.3f 0 %.3f %.3f ;" $low $high $die_height]
        } else {
          lappend lines [format "     RECT  0 %.3f %.3f %.3f ;" $low $die_width $high]
        }
      }
      set centre [expr {$centre + $period}]
    }
  }

  # Drop what the writer gave these layers and add the strips at the end of the obstructions
  set handle [open $lef]
  set text [split [read $handle] "\n"]
  close $handle
  set output {}
  set skip 0
  set in_obs 0
  set done 0
  foreach line $text {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> name]} {
      set skip [expr {$name in {TopMetal1 TopMetal2}}]
    } elseif {$in_obs && [string trim $line] eq "END"} {
      lappend output {*}$lines
      set in_obs 0
      set skip 0
      set done 1
    }
    if {!$skip} {
      lappend output $line
    }
  }
  if {!$done} {
    error "views: no obstructions in $lef"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
  progress "views: TopMetal1 and TopMetal2 blocked between the top's strap lanes in $lef"
}

# Copy a tile's abstract without its TopMetal1 and TopMetal2 obstructions, and return the copy's path
proc open_lanes_lef {lef copy} {
  set handle [open $lef]
  set text [split [read $handle] "\n"]
  close $handle
  set output {}
  set skip 0
  set in_obs 0
  foreach line $text {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> name]} {
      set skip [expr {$name in {TopMetal1 TopMetal2}}]
    } elseif {$in_obs && [string trim $line] eq "END"} {
      set in_obs 0
      set skip 0
    }
    if {!$skip} {
      lappend output $line
    }
  }
  set handle [open $copy w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
  return $copy
}
