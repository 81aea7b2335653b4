# Paths of the lane mask

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set_thread_count 4

# Read the filled top with its parasitics at one corner
# Each corner is timed in a session of its own, so that the fast corner's hold keeps its own delays.
set corner $::env(MASK_CORNER)
set scene [lindex [read_top_corners [list $corner]] 0]
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/tarpon_sf.func.sdc
read_spef -corner $scene $build/parasitics/$scene.spef

# Report the worst path of each part of the mask, setup at the slow corner and hold at the fast one
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$kind eq "max" ? "setup" : "hold"}]
set mask_flops [get_cells {u_control.u_ahb_slave.mask_q*}]
set first_stages [get_cells {u_control.g_lane*.u_mask_sync.sync_stage1_q*}]
set last_stages [get_cells {u_control.g_lane*.u_mask_sync.sync_stage2_q*}]
if {[llength $mask_flops] != 4 || [llength $first_stages] != 4 || [llength $last_stages] != 4} {
  error "mask paths: found [llength $mask_flops] mask flops, [llength $first_stages] and [llength $last_stages] synchronizer stages, not 4 each"
}
set report $build/reports/mask_paths_$corner.rpt
file mkdir $build/reports
set handle [open $report w]
close $handle
foreach {part options} [list \
    "bus into MASK" [list -to $mask_flops] \
    "MASK into the synchronizers" [list -from $mask_flops -to $first_stages] \
    "synchronizer stages" [list -from $first_stages -to $last_stages] \
    "synchronizers to the FIFO inputs" [list -from $last_stages]] {
  set path [lindex [find_timing_paths {*}$options -path_delay $kind -sort_by_slack] 0]
  if {$path eq "" && $kind eq "min" && $part eq "MASK into the synchronizers"} {
    progress "mask paths: $part, no hold check, since the constraints leave hold out between hclk and clk"
    continue
  }
  if {$path eq ""} {
    error "mask paths: no $check path for $part"
  }
  progress [format "mask paths: %s, worst %s %.3f ns at %s (%s), to %s" $part $check [get_property $path slack] \
    $scene [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks {*}$options -path_delay $kind -fields {slew cap fanout} -digits 3 >> $report
}
progress "mask paths: wrote $report"
