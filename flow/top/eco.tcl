# Top repairs on the routed layout

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/net_tree.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/report.tcl
source flow/top/repair.tcl
set_thread_count 4

# Read the routed top, after its shift-mode hold repair, at the slow and fast corners
# With top(hold_fast_alone) set, the stage runs in two steps around the eco_hold stage (ECO_STEP). The first
# repairs the shift-mode stage's database and saves it as eco_repair, and the second repairs what eco_hold
# left and does the rest.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "all"}]
set name [dict get {all eco repair eco_repair finish eco} $step]
set scenes [read_top_corners $top(repair_corners)]
read_db $build/[expr {$step eq "finish" ? "eco_hold" : "shift_hold"}].odb
set ::clock_tree_built 1
read_sdc constraints/tarpon_sf.func.sdc
set_kit_wire_values
set_routing_layers -signal $top(min_layer)-$top(max_layer) -clock $top(min_layer)-$top(max_layer)
set block [ord::get_db_block]

# Time it on extracted wires
read_extracted_parasitics $scenes
report_top_stage ${name}_start
set hold_margin $top(eco_hold_margin)
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set drv [sta::max_slew_violation_count]
incr drv [sta::max_capacitance_violation_count]
set late [expr {[sta::worst_slack -max] < 0}]
set early [expr {[sta::worst_slack -min] < $hold_margin}]
progress [format "eco: setup %s, hold %s, %d slew and load violations" \
  [expr {$late ? "missed" : "met"}] [expr {$early ? "under the margin" : "met"}] $drv]

# Leave hold to the eco_hold stage when top(hold_fast_alone) is set
# Hold read here takes the slow delays at the fast corner.
if {$top(hold_fast_alone)} {
  set early 0
}

if {$late || $early || $drv} {
  repair_routed $late $early $drv $hold_margin
}

# Repair the slew and load that the rerouted nets still break
# A buffer of the repair can only stand outside a full channel, and the routed wire round a bank can be far
# longer than the estimate that placed it, so the extraction is read again until no violation is left.
set rounds [expr {[info exists top(eco_design_rounds)] ? $top(eco_design_rounds) : 1}]
for {set round 2} {$rounds > 1 && $round <= $rounds + 1 && $drv} {incr round} {
  read_extracted_parasitics $scenes
  set drv [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  progress "eco: after round [expr {$round - 1}], $drv slew and load violations"
  if {$drv && $round <= $rounds} {
    repair_routed 0 0 1 $hold_margin
  }
}

# Stop the first step here, ahead of the eco_hold stage
if {$step eq "repair"} {
  save_stage eco_repair
  exit
}

# Fill the gaps in the rows
# Plain fill cells only, because the decap cells break a Metal1 rule of the kit's deck.
filler_placement $top(fill_cells)
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/final.antenna.rpt]
progress "eco: $antennas nets over the antenna rules"

# Report the planned trees as routed
report_net_tree $top(scan_enable) [port_tree_net $top(scan_enable)]
report_net_tree $top(reset_port) [$block findNet rst_n_tree_root_net]
report_net_tree $top(fabric_reset_port) [port_tree_net $top(fabric_reset_port)]

# Save before extraction, which drops the router's patches
# Fill adds no cell, so the netlist is final here.
save_stage routed
write_verilog $build/final.v
progress "eco: wrote $build/final.v"

# Time the routed top on extracted parasitics, before fill
read_extracted_parasitics $scenes routed_parasitics
report_top_stage routed
