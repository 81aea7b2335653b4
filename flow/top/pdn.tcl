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
# block's supply pins. The cell rails on Metal1 drop straight from TopMetal1.
define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width $top(rail_width) -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $top(top_metal1_width) -pitch $top(top_metal1_pitch) \
  -offset [expr {$top(top_metal1_pitch) / 4}] -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width $top(top_metal2_width) -pitch $top(top_metal2_pitch) \
  -offset [expr {$top(top_metal2_pitch) / 4}] -extend_to_boundary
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
progress [format "power grid: TopMetal1 every %.1f um, TopMetal2 every %.1f um, Metal5 over memories every %.1f um" \
  $top(top_metal1_pitch) $top(top_metal2_pitch) $top(memory_metal5_pitch)]
