# Top pins

# List the port names that match patterns
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Place every pin where the abstract of another part has it, so that either part fits the same place
proc place_pins_from_lef {path} {
  set handle [open $path]
  set count 0
  set name ""
  set layer ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set layer ""
      if {$name in {VDD VSS}} {
        set name ""
      }
    } elseif {[regexp {^\s+LAYER (\S+) ;$} $line -> found]} {
      set layer $found
    } elseif {$name ne "" && $layer ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
      place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      incr count
      set name ""
    }
  }
  close $handle
  return $count
}

if {[info exists top(pins_from_lef)]} {
  set placed [place_pins_from_lef $top(pins_from_lef)]
  set ports [llength [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] {$term getSigType}] {POWER|GROUND}]]
  if {$placed != $ports} {
    error "pins: $placed pins in $top(pins_from_lef) for $ports ports"
  }
  progress "pins: $placed placed as in $top(pins_from_lef)"
  return
}

# Put candidate lane k on the north edge above the side channel of column k, in bit order
for {set lane 0} {$lane < $top(lanes)} {incr lane} {
  set names [list "cand_valid\[$lane\]" "cand_ready\[$lane\]"]
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend names "cand_data\[$bit\]"
  }
  set start [expr {$fifo_x($lane) - $side_channel}]
  set_io_pin_constraint -pin_names $names -group -order \
    -region top:[format "%.2f-%.2f" $start [expr {$start + $top(lane_pin_span)}]]
}

# Put the segment outputs on the east edge, beside the south band and the histogram memories, so that the
# segment path runs east along the band to its last register and out without turning north
set_io_pin_constraint -pin_names [port_names {seg_data[*] seg_valid[*]}] \
  -region right:[format "%.2f-%.2f" $histogram_y $tile_y]

# Put the clock and compute reset at the southwest corner, and the fabric and scan ports beside them
set_io_pin_constraint -pin_names [port_names $top(corner_pins)] -region bottom:[format "%.2f-%.2f" \
  $top(margin_x) [expr {$top(margin_x) + 16.0}]]
set_io_pin_constraint -pin_names [port_names $top(west_pins)] -region bottom:[format "%.2f-%.2f" \
  [expr {$top(margin_x) + 20.0}] [expr {$top(west_strip) - $top(margin_x)}]]

place_pins -hor_layers $top(pin_layer_horizontal) -ver_layers $top(pin_layer_vertical)
progress "pins: [llength [$block getBTerms]] placed"
