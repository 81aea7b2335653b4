# Tile fill

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/fill.tcl
source flow/common/straps.tcl
source flow/tile/settings.tcl

# Read the routed tile
read_kit_corners $tile(corners)
read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc constraints/tarpon_tile.func.sdc
set_kit_wire_values

# Fill every metal layer from the routed layout, with the top's strap lanes kept free
run_fill $build/routed.gds tarpon_tile $build/fill.txt [strap_lanes]
read_fill $build/fill.txt
save_stage final

# Time the filled tile on extracted parasitics
read_extracted_parasitics $tile(corners)
report_stage fill
