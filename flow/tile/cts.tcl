# Tile clock tree

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/tile/settings.tcl

# Read the placement at the slow and fast corners
read_kit_corners $tile(corners)
read_db $build/place.odb
read_sdc constraints/tarpon_tile.func.sdc
set_kit_wire_values
set_routing_layers -signal $tile(min_layer)-$tile(max_layer) -clock $tile(min_layer)-$tile(max_layer)
set block [ord::get_db_block]

# Build the tree
# The tool layer may add its own options to the list, such as the bound on skew.
set tree_options [list -sink_clustering_size $tile(tree_cluster_size)]
set tree_max_skew $tile(tree_max_skew)
run_hook tree
clock_tree_synthesis {*}$tree_options

# Give every gated branch a tree of its own
# The tree builder can leave a branch of a few registers hanging straight on its clock gate. A buffer
# behind the gate makes it a tree that the sign-off check recognises.
set gates 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    continue
  }
  incr gates
  set net [$output getNet]
  set buffered 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [matches_any [[[$pin getInst] getMaster] getName] $kit(tree_cells)]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set name [$net getName]
    insert_buffer -net $name -buffer_cell $tile(tree_buffer) -buffer_name ${name}_tree -net_name ${name}_tree
    progress "cts: buffered the gated branch $name"
  }
}
progress "cts: $gates gated branches"

# Time the ports against the tree
# The port budgets count from the mean clock arrival, which the constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/tarpon_tile.func.sdc
estimate_parasitics -placement
report_stage tree

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $tile(setup_margin)
repair_timing -hold -hold_margin $tile(hold_margin)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report and save
report_stage cts
report_tree cts $tile(corners)
save_stage cts
