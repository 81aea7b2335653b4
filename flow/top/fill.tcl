# Top fill

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/fill.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/report.tcl
set_thread_count 4

# Read the routed top at the slow and fast corners
set scenes [read_top_corners $top(repair_corners)]
read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc constraints/tarpon_sf.func.sdc
set_kit_wire_values

# Fill every metal layer around the tiles and memories
# The tiles hold their own fill on every layer. The memories' layout reaches Metal4, and the top's Metal5
# straps and TopMetal grid over them are the top's own, so fill goes there too.
run_fill $build/routed.gds tarpon_sf $build/fill.txt $top(fill_options)
read_fill $build/fill.txt
save_stage final

# Time the filled top on extracted parasitics, and keep the typical corner's file for the clock report
read_extracted_parasitics $scenes
file copy -force $build/parasitics/nominal.spef $build/parasitics/typ_1p20V_25C.spef
report_top_stage final
