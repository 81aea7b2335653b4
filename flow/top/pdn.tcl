# Top power grid

# Join the supply pins of cells, memories and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 runs north to south and TopMetal2 east to west over the whole die, and both carry the
# block's supply pins. The cell rails on Metal1 drop straight from TopMetal1. Each layer holds a VDD and a
# VSS strap every two lane periods, placed so that the straps cross every tile in the lanes that the tile
# keeps free of fill.
source flow/common/straps.tcl
set core [$block getCoreArea]
set first_tile [lindex [lsort [lmap inst [$block getInsts] \
  {expr {[[$inst getMaster] getName] eq $top(tile) ? [$inst getName] : [continue]}}]] 0]
lassign [[$block findInst $first_tile] getLocation] origin_x origin_y
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width $top(rail_width) -followpins
foreach layer {TopMetal1 TopMetal2} {
  set period [dict get $straps($layer) period]
  if {[dict get $straps($layer) axis] eq "x"} {
    set start [expr {($origin_x - [$core xMin]) / $units + [dict get $straps($layer) phase]}]
  } else {
    set start [expr {($origin_y - [$core yMin]) / $units + [dict get $straps($layer) phase]}]
  }
  set offset [expr {$start - floor($start / $period) * $period}]

  # A shift given in the environment moves the straps off the lanes, for the check's bad case
  if {[info exists ::env(STRAP_SHIFT)]} {
    set offset [expr {$offset + $::env(STRAP_SHIFT)}]
  }
  add_pdn_stripe -grid top -layer $layer -width [dict get $straps($layer) width] -pitch [expr {2 * $period}] \
    -offset $offset -extend_to_boundary
}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Memory grids
# The memories' supply pins stand upright on Metal4, so Metal5 straps cross them and carry them up to
# TopMetal1. VDD! reaches only the fifth of the macro nearest its pins, which the strap pitch covers too.
# The offset keeps strap edges off the ends of the supply pins, where no via fits.
define_pdn_grid -name memory -macro -cells [list $top(fifo_memory) $top(histogram_memory)] -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width $top(memory_metal5_width) -pitch $top(memory_metal5_pitch) \
  -offset $top(memory_metal5_offset)
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# Tile grids
# The tile's grid ends in Metal5 straps, which are its supply pins, and TopMetal1 drops onto them.
define_pdn_grid -name tile -macro -cells [list $top(tile)] -grid_over_boundary
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen -failed_via_report $reports/pdn_failed_vias.rpt
progress [format "power grid: TopMetal1 every %.2f um, TopMetal2 every %.2f um, Metal5 over memories every %.1f um" \
  [expr {2 * [dict get $straps(TopMetal1) period]}] [expr {2 * [dict get $straps(TopMetal2) period]}] \
  $top(memory_metal5_pitch)]

# Check that every strap over a tile lies in one of its lanes
set pieces 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $top(tile)} {
    continue
  }
  set tile_box [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni {TopMetal1 TopMetal2} ||
            [$box xMax] <= [$tile_box xMin] || [$box xMin] >= [$tile_box xMax] ||
            [$box yMax] <= [$tile_box yMin] || [$box yMin] >= [$tile_box yMax]} {
          continue
        }
        dict with straps($layer) {
          if {$axis eq "x"} {
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0 - $origin_x}]
            set across [expr {[$box dx] / $units}]
          } else {
            set centre [expr {([$box yMin] + [$box yMax]) / 2.0 - $origin_y}]
            set across [expr {[$box dy] / $units}]
          }
          set lanes [expr {($centre / $units - $phase) / $period}]
          if {abs($lanes - round($lanes)) * $period > 0.001 || $across > $width + 0.001} {
            error [format "power grid: %s strap at %.3f um in %s is off the tile's lanes" $layer \
              [expr {$centre / $units}] [$inst getName]]
          }
        }
        incr pieces
      }
    }
  }
}
progress "power grid: $pieces TopMetal1 and TopMetal2 straps over the tiles, each in a lane"
