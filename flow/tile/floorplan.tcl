# Tile floorplan

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/tile/settings.tcl

# Read the netlist
read_kit_lefs
read_kit_libraries
read_verilog $build/synth/synth.v
link_design tarpon_tile
read_sdc constraints/tarpon_tile.func.sdc
set_kit_wire_values
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Add up the cell area with every flop as its scan twin
set db [ord::get_db]
set area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $kit(scan_twins) $name]} {
    set master [$db findMaster [dict get $kit(scan_twins) $name]]
    incr flops
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
}
progress [format "floorplan: %d cells, %d flops, %.0f um2 with scan flops" [llength [$block getInsts]] $flops $area]

# Size the core to the column width and the fixed height
# The width is rounded down to whole sites.
set core_width [expr {$kit(site_width) * floor(($tile(width) - 2 * $tile(margin_x)) / $kit(site_width))}]
set core_height $tile(core_height)
if {$area > $tile(utilization_limit) * $core_width * $core_height} {
  error [format "floorplan: %.0f um2 of cells exceed %.0f%% of the fixed core" $area \
    [expr {100 * $tile(utilization_limit)}]]
}
set die_width [expr {$core_width + 2 * $tile(margin_x)}]
set die_height [expr {$core_height + 2 * $tile(margin_y)}]
progress [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $tile(margin_x) $tile(margin_y) \
                   [expr {$tile(margin_x) + $core_width}] [expr {$tile(margin_y) + $core_height}]]
source flow/common/tracks.tcl
set_routing_layers -signal $tile(min_layer)-$tile(max_layer) -clock $tile(min_layer)-$tile(max_layer)

# Swap the flops for scan flops
# This comes before the power grid is built, as the kit's scan flops are wider than the plain ones.
set swapped [scan_swap $tile(scan_enable)]
progress "floorplan: $swapped flops swapped for scan flops"

# Place the pins and build the power grid
source flow/tile/pins.tcl
source flow/tile/pdn.tcl
run_hook floorplan

# Report and save
set utilization [expr {100.0 * [cell_area] / [core_area]}]
progress [format "floorplan: utilization %.1f%%" $utilization]
set summary [open $reports/floorplan.rpt w]
puts $summary [format "cells with scan flops   %d" [llength [$block getInsts]]]
puts $summary [format "flops                   %d" $swapped]
puts $summary [format "cell area               %.1f um2" [cell_area]]
puts $summary [format "core                    %.2f x %.2f um" $core_width $core_height]
puts $summary [format "die                     %.2f x %.2f um" $die_width $die_height]
puts $summary [format "utilization             %.1f %%" $utilization]
close $summary
save_stage floorplan
