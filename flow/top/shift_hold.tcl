# Top hold repair in the scan shift mode

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/report.tcl
source flow/top/repair.tcl
set_thread_count 4

# Read the routed top at the fast corner alone
# With the slow corner loaded as well, the fast corner's hold would take the slow delays.
set scenes [read_top_corners {fast}]
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc constraints/tarpon_sf.shift.sdc
set_kit_wire_values
set_routing_layers -signal $top(min_layer)-$top(max_layer) -clock $top(min_layer)-$top(max_layer)
set block [ord::get_db_block]

# Time it on extracted wires
read_extracted_parasitics $scenes shift_parasitics
set worst [sta::worst_slack -min]
set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
progress [format "shift hold: worst %.3f ns at %s, margin %.3f ns" $worst \
  [get_full_name [get_property $path endpoint]] $top(eco_shift_hold_margin)]

# Repair hold under the margin, then reroute the touched nets
if {$worst < $top(eco_shift_hold_margin)} {
  repair_routed 0 1 0 $top(eco_shift_hold_margin)
  estimate_parasitics -placement
  read_extracted_parasitics $scenes shift_parasitics
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
  progress [format "shift hold: worst %.3f ns at %s after the repair" [sta::worst_slack -min] \
    [get_full_name [get_property $path endpoint]]]
}
save_stage shift_hold
