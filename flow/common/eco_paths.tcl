# Paths of a metal-only ECO

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set_thread_count 4

# Read the filled ECO'd top with its parasitics at the slow and fast corners
set scenes [read_top_corners $top(repair_corners)]
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/tarpon_sf.func.sdc
foreach extra $::env(ECO_SDC) {
  read_sdc $extra
}
foreach scene $scenes {
  read_spef -corner $scene $build/parasitics/$scene.spef
}

# Report the worst paths through the change's nets and the whole top's worst slack
set nets [get_nets eco_*]
progress "eco paths: [llength $nets] nets of the change"
set report $build/reports/eco_paths.rpt
file mkdir $build/reports
report_checks -through $nets -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $report
report_checks -through $nets -path_delay min -group_path_count 12 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 >> $report
foreach kind {max min} {
  set path [lindex [find_timing_paths -through $nets -path_delay $kind -sort_by_slack] 0]
  progress [format "eco paths: worst %s slack through the change %.3f ns, at %s" \
    [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
progress [format "eco paths: whole top WNS %.3f ns, worst hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
progress "eco paths: wrote $report and $build/reports/eco_electrical.rpt"
