# Top floorplan

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/top/scan.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/report.tcl
set_thread_count 4

# Read the netlist
read_top_lefs
read_top_libraries slow
read_verilog $build/synth/synth.v
link_design tarpon_sf
read_sdc constraints/tarpon_sf.func.sdc
set_kit_wire_values
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
progress "floorplan: [llength [$block getInsts]] instances read"

# Round a length to whole grid steps, down or up
proc snap {length step {direction down}} {
  set steps [expr {$length / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round($steps) * $step}]
}

# Measure a macro in um
proc macro_size {name} {
  global units
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]]
}
lassign [macro_size $top(tile)] tile_width tile_height
# The Tarpon-SF-SP part keeps the Tarpon-SF outline and places, so its stack is measured with that part's memory
if {[info exists top(outline_memory)]} {
  read_lef $top(sram_views)/lef/$top(outline_memory).lef
  lassign [macro_size $top(outline_memory)] fifo_width fifo_height
} else {
  lassign [macro_size $top(fifo_memory)] fifo_width fifo_height
}
lassign [macro_size $top(histogram_memory)] histogram_width histogram_height
progress [format "floorplan: tile measured at %.2f x %.2f um" $tile_width $tile_height]

# Lay out the columns
# Each FIFO's memories stand flush with the east edge of their tile, which leaves a side channel west of
# them, as wide as the tile channel plus the tile's excess over the memory, for the candidate inputs and
# the feed to the tile.
set site $kit(site_width)
set row $kit(row_height)
set column_pitch [snap [expr {$tile_width + $top(tile_channel)}] $site]
for {set lane 0} {$lane < $top(lanes)} {incr lane} {
  set tile_x($lane) [expr {[snap $top(west_strip) $site up] + $lane * $column_pitch}]
  set fifo_x($lane) [snap [expr {$tile_x($lane) + $tile_width - $fifo_width}] $site]
  set histogram_x($lane) [snap [expr {$tile_x($lane) + ($tile_width - $histogram_width) / 2}] $site]
}
set last [expr {$top(lanes) - 1}]
set die_width [snap [expr {$tile_x($last) + $tile_width + $top(east_strip) + $top(margin_x)}] $site up]
set side_channel [expr {$column_pitch - $fifo_width}]

# Share out the height that the outline's aspect asks for over the stack of macros and bands
foreach band {south_band feed_strip fifo_band north_strip} {
  set height($band) $top($band)
}
set stack [expr {2 * $top(margin_y) + $histogram_height + $tile_height + 2 * $fifo_height + $height(south_band)
  + $height(feed_strip) + $height(fifo_band) + $height(north_strip)}]
set spare [expr {max(0.0, $die_width / $top(aspect) - $stack)}]
dict for {band share} $top(height_shares) {
  set height($band) [snap [expr {$height($band) + $share * $spare}] $row]
}
progress [format "floorplan: %.2f um of height added to the bands for the aspect" $spare]

# Stack the bands
# Every macro's lower edge lies on a row boundary, so that rows are cut cleanly around it.
set histogram_y $top(margin_y)
set tile_y [snap [expr {$histogram_y + $histogram_height + $height(south_band)}] $row up]
set low_y [snap [expr {$tile_y + $tile_height + $height(feed_strip)}] $row up]
set high_y [snap [expr {$low_y + $fifo_height + $height(fifo_band)}] $row up]
set die_height [snap [expr {$high_y + $fifo_height + $height(north_strip) + $top(margin_y)}] $row up]
progress [format "floorplan: die %.2f x %.2f um (%.2f to 1), column pitch %.2f um, side channel %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $column_pitch $side_channel]

# Make the die, the rows and the tracks
initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top(margin_x) $top(margin_y) [expr {$die_width - $top(margin_x)}] [expr {$die_height - $top(margin_y)}]]
source flow/common/tracks.tcl
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $top(min_layer)-$top(max_layer) -clock $top(min_layer)-$top(max_layer)

# Find the lane of a macro from its instance name
proc lane_of {name} {
  if {![regexp {(?:tile|fifo|hist\w*|lane)\D{0,4}(\d+)} $name -> lane]} {
    error "floorplan: no lane in the instance name $name"
  }
  return $lane
}

# Place a macro and report it
proc place_at {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  progress [format "floorplan: %-44s %9.2f %9.2f %s" $name $x $y $orientation]
}

# Place the tiles in one row, unrotated
foreach cell [get_cells -filter "ref_name == $top(tile)"] {
  set name [get_full_name $cell]
  set lane [lane_of $name]
  place_at $name $tile_x($lane) $tile_y R0
}

# Place the FIFO memories
# The high word stands upright with its pins facing down, the low word is mirrored so that its pins
# face up, and both read-data buses end in the band between them.
if {![info exists top(bank_rows)]} {
  foreach cell [get_cells -filter "ref_name == $top(fifo_memory)"] {
    set name [get_full_name $cell]
    set lane [lane_of $name]
    if {[string match *high* $name]} {
      place_at $name $fifo_x($lane) $high_y R0
    } elseif {[string match *low* $name]} {
      place_at $name $fifo_x($lane) $low_y MX
    } else {
      error "floorplan: $name is neither the high nor the low word"
    }
  }
}

# Place the FIFO banks
# The banks stand in two pairs of rows between the feed strip and the north strip, each lane's two banks facing
# each other across a channel, bank 0 mirrored below it and bank 1 upright above. The banks are wider than a
# column, so the lanes of each pair are two apart, and every lane keeps a corridor free of banks through all
# four rows beside its banks, for its candidates, its feed and the clock trunk.
if {[info exists top(bank_rows)]} {
  lassign [macro_size $top(fifo_memory)] bank_width bank_height
  set bank_top [expr {$high_y + $fifo_height}]
  set upper_y [snap [expr {$bank_top - $bank_height}] $row]
  set pair_span [expr {$upper_y - $low_y - 3 * $bank_height}]
  set channel [expr {($pair_span - $top(bank_pair_gap)) / 2}]
  set bank_y(0,0) $low_y
  set bank_y(0,1) [snap [expr {$low_y + $bank_height + $channel}] $row up]
  set bank_y(1,0) [snap [expr {$bank_y(0,1) + $bank_height + $top(bank_pair_gap)}] $row up]
  set bank_y(1,1) $upper_y
  progress [format "floorplan: bank channels %.2f and %.2f um" [expr {$bank_y(0,1) - $low_y - $bank_height}] \
    [expr {$upper_y - $bank_y(1,0) - $bank_height}]]
  foreach cell [get_cells -filter "ref_name == $top(fifo_memory)"] {
    set name [get_full_name $cell]
    set lane [lane_of $name]
    if {![regexp {g_bank\D*(\d)} $name -> bank]} {
      error "floorplan: no bank in the instance name $name"
    }
    set pair [expr {$lane in [lindex $top(bank_rows) 0] ? 0 : 1}]
    set x [snap [dict get $top(bank_x) $lane] $site]
    place_at $name $x $bank_y($pair,$bank) [expr {$bank == 0 ? "MX" : "R0"}]
  }
}

# Place the histogram memories, mirrored so that their pins face up into the south band
foreach cell [get_cells -filter "ref_name == $top(histogram_memory)"] {
  set name [get_full_name $cell]
  place_at $name $histogram_x([lane_of $name]) $histogram_y MX
}

# Check that every macro found its place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "floorplan: [$inst getName] was not placed"
  }
}

# Keep the rows off the macros
cut_rows -halo_width_x $top(macro_halo_x) -halo_width_y $top(macro_halo_y)

# Keep logic out of the channels between tiles
# The blockages are soft, so buffers of the clock tree and of repairs may still stand there.
for {set lane 1} {$lane < $top(lanes)} {incr lane} {
  set channel_x [expr {$tile_x([expr {$lane - 1}]) + $tile_width}]
  create_blockage -soft -region [list $channel_x $tile_y $tile_x($lane) [expr {$tile_y + $tile_height}]]
}

# Keep cells off the tiles' pin edges, where the pins' wires turn into the bands
foreach lane [array names tile_x] {
  set east [expr {$tile_x($lane) + $tile_width}]
  set north [expr {$tile_y + $tile_height}]
  create_blockage -region [list $tile_x($lane) [expr {$tile_y - $top(tile_pin_keepout)}] $east $tile_y]
  create_blockage -region [list $tile_x($lane) $north $east [expr {$north + $top(tile_pin_keepout)}]]
}
progress "floorplan: rows cut around the macros, channels between tiles and the tiles' pin edges blocked"

# Place the pins and swap the flops for scan flops ahead of the power grid
source flow/top/pins.tcl
set swapped [swap_top_flops $top(scan_enable)]
progress "floorplan: $swapped flops swapped for scan flops"

# Build the power grid
source flow/top/pdn.tcl
run_hook floorplan

# Report and save
set summary [open $reports/floorplan.rpt w]
puts $summary [format "tile                    %.2f x %.2f um" $tile_width $tile_height]
puts $summary [format "die                     %.2f x %.2f um" $die_width $die_height]
puts $summary [format "column pitch            %.2f um" $column_pitch]
puts $summary [format "side channel            %.2f um" $side_channel]
foreach band {south_band feed_strip fifo_band north_strip} {
  puts $summary [format "%-24s%.2f um" [string map {_ " "} $band] $height($band)]
}
puts $summary [format "cells with scan flops   %d" [llength [$block getInsts]]]
puts $summary [format "flops                   %d" $swapped]
puts $summary [format "rows filled             %.1f %%" [logic_utilization]]
close $summary
save_stage floorplan
