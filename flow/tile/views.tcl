# Tile views for the top

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/straps.tcl
source flow/tile/settings.tcl

# Read the routed tile at one corner
# Each corner has a session of its own: with several corners loaded, every view would get the slow
# corner's clock-to-output times.
set corner $::env(VIEW_CORNER)
set library [dict get $tile(view_corners) $corner]
set views $build/views
file mkdir $views
progress "views: $corner corner ($library)"
read_kit_corners [list $library]
read_db $build/final.odb
set ::clock_tree_built 1
set ::timing_model 1
read_sdc constraints/tarpon_tile.func.sdc
set_kit_wire_values

# Time the tile on its extracted parasitics
read_extracted_parasitics [list $library]
report_stage views_$corner

# Write the timing model
write_timing_model -library_name tarpon_tile_$corner -cell_name tarpon_tile $views/tarpon_tile_$corner.lib
progress "views: wrote $views/tarpon_tile_$corner.lib"

# Write the abstract once, with the slow corner
# Each layer that the tile uses is blocked over the whole die, so that the top routes over the tile only
# above Metal5. The pins are the signal ports on Metal2 and Metal3 and the supply straps on Metal5. On
# TopMetal1 and TopMetal2 the fill is blocked and the lanes of the top's straps are left open.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tarpon_tile.lef
  block_fill_lanes $views/tarpon_tile.lef [ord::get_db_block]
  progress "views: wrote $views/tarpon_tile.lef"
}
