# Macro views of the top

source flow/common/straps.tcl

set top(sram_views) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set top(tile_views) $::env(TILE_VIEWS)

# Liberty names of each corner, for the cells and the memories
set top(corners) {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Read the layout views of the kit and the macros
# The technology LEF is the platform's, which sign-off reads too. The kit's own copy names its TopVia
# rules otherwise, and a DEF whose grid uses those vias does not load against the platform's LEF.
proc read_top_lefs {} {
  global top kit
  read_lef $kit(platform)/lef/sg13g2_tech.lef
  read_lef $kit(platform)/lef/sg13g2_stdcell.lef
  read_lef $top(sram_views)/lef/$top(fifo_memory).lef
  read_lef $top(sram_views)/lef/$top(histogram_memory).lef

  # Leave out the tile's TopMetal obstructions, which cover all but the lanes of the top's straps
  # pdngen cuts every strap across a whole block that has an obstruction on the strap's layer. Sign-off
  # reads the whole abstract and finds any strap or fill outside the lanes.
  global build
  read_lef [open_lanes_lef $top(tile_views)/$top(tile).lef $build/$top(tile).grid.lef]
}

# Read the timing views of one corner
# The cells' Liberty is the platform's, as sign-off reads it.
proc read_top_libraries {{corner slow}} {
  global top kit
  lassign [dict get $top(corners) $corner] cells memories
  read_liberty $kit(platform)/lib/sg13g2_stdcell_$cells.lib
  set_dont_use $kit(dont_use)
  read_liberty $top(sram_views)/lib/$top(fifo_memory)_$memories.lib
  read_liberty $top(sram_views)/lib/$top(histogram_memory)_$memories.lib
  read_liberty $top(tile_views)/$top(tile)_$corner.lib
}

# Read the timing views of several corners, one scene each, named as the cells' Liberty files end
# The first corner is the one that reports and estimates default to.
proc read_top_corners {corners} {
  global top kit
  set scenes {}
  foreach corner $corners {
    lappend scenes [lindex [dict get $top(corners) $corner] 0]
  }
  define_corners {*}$scenes
  foreach corner $corners scene $scenes {
    lassign [dict get $top(corners) $corner] cells memories
    read_liberty -corner $scene $kit(platform)/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $scene $top(sram_views)/lib/$top(fifo_memory)_$memories.lib
    read_liberty -corner $scene $top(sram_views)/lib/$top(histogram_memory)_$memories.lib
    read_liberty -corner $scene $top(tile_views)/$top(tile)_$corner.lib
  }
  set_dont_use $kit(dont_use)
  return $scenes
}
