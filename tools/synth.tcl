# Synthesis at the slow corner
#
# gatesyn tools/synth.tcl TOP OUT_DIR SDC RESET SOURCES...

lassign $argv top out_dir sdc reset
set sources [lrange $argv 4 end]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out_dir

# Read the kit
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef
set_thread_count $threads

# Bar the kit's problem cells and the scan flops
# Layout swaps every flop for its scan twin, so synthesis must not use a scan flop as an enable flop.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}

# Keep registers as the RTL names them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $reset

# Read the design
read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Keep every instantiated clock gate
# A gate whose enable is constant would otherwise be removed.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *]
puts "-- synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Synthesize
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

# Report
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt

set cells [get_cells *]
set buffers [get_cells -quiet -filter "is_buffer == true" *]
set inverters [get_cells -quiet -filter "is_inverter == true" *]
set registers [all_registers -cells]
set area 0.0
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
}
set count [open $out_dir/cell_count.rpt w]
puts $count [format "%-28s %10d" "cells" [llength $cells]]
puts $count [format "%-28s %10d" "buffers" [llength $buffers]]
puts $count [format "%-28s %10d" "cells without buffers" [expr {[llength $cells] - [llength $buffers]}]]
puts $count [format "%-28s %10d" "inverters" [llength $inverters]]
puts $count [format "%-28s %10d" "registers" [llength $registers]]
puts $count [format "%-28s %10.1f" "cell area (um2)" $area]
close $count
puts "-- synthesis: [llength $cells] cells, [llength $buffers] buffers, [llength $registers] registers, area [format %.0f $area] um2"
