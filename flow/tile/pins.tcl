# Tile pins

# Find the edges
set die [$block getDieArea]
set die_width [expr {[$die dx] / $units}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $units}]
set core_width [expr {[$core dx] / $units}]

# Fix the clock at the middle of the south edge
# A pin is placed by its centre, so the centre stands half a pin above the edge to keep the shape inside the die.
set pin_size {0.20 1.00}
set pin_y [expr {[lindex $pin_size 1] / 2}]
set middle [expr {$kit(site_width) * round($die_width / 2 / $kit(site_width))}]
place_pin -pin_name $tile(clock_pin) -layer $tile(pin_layer_vertical) -location [list $middle $pin_y] -pin_size $pin_size

# Fix each chain's ports at the foot of its strip
# A chain climbs the west half of its strip and comes back down the east half.
set strip [expr {$core_width / $tile(scan_chains)}]
for {set chain 0} {$chain < $tile(scan_chains)} {incr chain} {
  set west [expr {$core_left + ($chain + 0.25) * $strip}]
  set east [expr {$core_left + ($chain + 0.75) * $strip}]
  place_pin -pin_name "$tile(scan_in)\[$chain\]" -layer $tile(pin_layer_vertical) \
    -location [list [expr {$kit(site_width) * round($west / $kit(site_width))}] $pin_y] -pin_size $pin_size
  place_pin -pin_name "$tile(scan_out)\[$chain\]" -layer $tile(pin_layer_vertical) \
    -location [list [expr {$kit(site_width) * round($east / $kit(site_width))}] $pin_y] -pin_size $pin_size
}

# Put the candidate feed on the north edge and the rest on the south edge
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set_io_pin_constraint -pin_names [port_names $tile(north_pins)] -region top:*
set_io_pin_constraint -pin_names [port_names $tile(south_pins)] -region bottom:*
place_pins -hor_layers $tile(pin_layer_horizontal) -ver_layers $tile(pin_layer_vertical)
progress "pins: [llength [$block getBTerms]] placed"
