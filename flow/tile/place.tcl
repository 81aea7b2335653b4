# Tile placement

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/net_tree.tcl
source flow/common/spares.tcl
source flow/tile/settings.tcl

# Read the floorplan
read_kit_libraries
read_db $build/floorplan.odb
read_sdc constraints/tarpon_tile.func.sdc
set_kit_wire_values
set_routing_layers -signal $tile(min_layer)-$tile(max_layer) -clock $tile(min_layer)-$tile(max_layer)
set block [ord::get_db_block]
run_hook place

# Place the cells, then the pins by their loads
global_placement -skip_io -density $tile(place_density)
place_pins -hor_layers $tile(pin_layer_horizontal) -ver_layers $tile(pin_layer_vertical)
progress "place: pins placed by their loads"

# Place again, timing driven
global_placement -timing_driven -density $tile(place_density)
estimate_parasitics -placement
report_stage global_place

# Stitch the scan chains by location
scan_stitch $tile(scan_chains) $tile(scan_in) $tile(scan_out) $tile(scan_band) $tile(scan_not_last)
save_stage global_place

# Add the spare groups, after the chains so that they stay off them
insert_spares tile [dict create $tile(scan_clock) rst_n]
save_stage spares

# Buffer the ports
estimate_parasitics -placement
buffer_ports

# Plan the trees of the scan enable and the reset
# Each is rebuilt from its port buffer as a balanced tree and held, so that the repairs neither chain it nor
# make it smaller.
foreach port $tile(tree_ports) {
  set net [port_tree_net $port $tile(tree_root)]
  plan_polarity_trees $net ${port}_tree $tile(tree_inverter) $tile(tree_levels) $tile(tree_fanout)
  hold_net_tree $net 1
}
global_connect
detailed_placement

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
foreach port $tile(tree_ports) {
  report_net_tree $port [port_tree_net $port]
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
run_hook placed

# Report and save
report_stage place
set loop_registers [get_cells $tile(loop_registers)]
report_checks -path_delay max -from $loop_registers -to $loop_registers -group_path_count 5 \
  -fields {slew cap fanout} -digits 3 > $reports/place.loop.rpt
set loop_path [lindex [find_timing_paths -path_delay max -from $loop_registers -to $loop_registers] 0]
progress [format "place: tracker loop slack %.3f ns over [llength $loop_registers] registers" \
  [get_property $loop_path slack]]
save_stage place
