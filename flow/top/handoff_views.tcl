# Hand-off views of the top

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set_thread_count 4

# Read the routed top at one corner
# Each corner has a session of its own: with several corners loaded, every view would get the slow
# corner's clock-to-output times.
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set scene [lindex [read_top_corners [list $corner]] 0]
progress "handoff: $corner corner ($scene)"
read_db $build/final.odb
set ::clock_tree_built 1

# Time it on the parasitics that the flow extracted for this corner
read_spef -corner $scene $build/parasitics/$scene.spef
progress "handoff: read $build/parasitics/$scene.spef"

# Write the model's constraints without derates and driving cells
# The design that places the block applies its own derates to the model's arcs, and a driving cell on a
# clock port would count into every arc, so the functional constraints are read without those lines.
set handle [open constraints/tarpon_sf.func.sdc]
set lines [split [read $handle] "\n"]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\s}]
set model_sdc $handoff/logs/tarpon_sf.model_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle [join $kept "\n"]
close $handle
progress "handoff: $model_sdc leaves out [expr {[llength $lines] - [llength $kept]}] lines"
read_sdc $model_sdc
set_kit_wire_values
progress [format "handoff: WNS %.3f ns, worst hold %.3f ns without derates" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the timing model
set library $handoff/tarpon_sf_$scene.lib
write_timing_model -corner $scene -library_name tarpon_sf_$scene -cell_name tarpon_sf $library
progress "handoff: wrote $library"

# Write the abstract once, with the slow corner
# As in the tile's abstract, each layer that the top uses is blocked over the whole die.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/tarpon_sf.lef
  progress "handoff: wrote $handoff/tarpon_sf.lef"
}
