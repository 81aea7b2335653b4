# Tile views for the top

set_thread_count 4

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(VIEW_CORNER)
set library [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set views $::env(TILE_VIEWS)
file mkdir $views
puts "-- tile views: $corner corner ($library) from $::env(TILE_DB)"

# Read the tile at one corner
# Each corner has a session of its own, because with several corners loaded every view gets the
# slow corner's clock-to-output times.
read_liberty $platform/lib/sg13g2_stdcell_$library.lib
read_db $::env(TILE_DB)

# Define the clock alone
# The model carries no driving cell, uncertainty or derate, because the top applies its own to the
# tile's arcs and a driving cell on the clock port would count into every arc.
create_clock -name clk -period 8.3167 [get_ports clk]

# Propagate the clock once a tree has been built
set clock_net [get_nets -of_objects [get_ports clk]]
set clock_loads [get_pins -of_objects $clock_net -filter "direction == input"]
set register_loads [get_pins -quiet $clock_loads -filter "is_register_clock == true"]
if {[llength $register_loads] == 0} {
  set_propagated_clock [get_clocks clk]
  puts "-- tile views: clock tree found, clock propagated"
} else {
  puts "-- tile views: no clock tree yet, ideal clock"
}

# Take parasitics from the wires, or estimate them from the placement
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform/setRC.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts "-- tile views: parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "-- tile views: parasitics estimated from the placement"
}

# Write the timing model
write_timing_model -library_name tarpon_tile_$corner -cell_name tarpon_tile $views/tarpon_tile_$corner.lib
puts "-- tile views: wrote $views/tarpon_tile_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tarpon_tile.lef
  puts "-- tile views: wrote $views/tarpon_tile.lef"
}
