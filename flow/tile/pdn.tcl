# Tile power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1, straps on Metal4 and Metal5
# The grid has no ring: the top reaches the Metal5 straps from TopMetal1, so they are the grid's pins.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width $tile(rail_width) -followpins
add_pdn_stripe -grid tile -layer Metal4 -width $tile(metal4_width) -pitch $tile(metal4_pitch) \
  -offset [expr {$tile(metal4_pitch) / 2}]
add_pdn_stripe -grid tile -layer Metal5 -width $tile(metal5_width) -pitch $tile(metal5_pitch) \
  -offset [expr {$tile(metal5_pitch) / 2}]
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
pdngen
progress "power grid: Metal1 rails, Metal4 straps every $tile(metal4_pitch) um, Metal5 straps every $tile(metal5_pitch) um"
