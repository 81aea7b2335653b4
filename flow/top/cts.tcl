# Top clock tree

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/report.tcl
set_thread_count 4

# Read the placement at the slow and fast corners
set scenes [read_top_corners $top(repair_corners)]
read_db $build/place.odb
read_sdc constraints/tarpon_sf.func.sdc
set_kit_wire_values
set_routing_layers -signal $top(min_layer)-$top(max_layer) -clock $top(min_layer)-$top(max_layer)
set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Find the flops that take a memory's read data, through buffers only
proc read_flops {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$pin getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      lappend found {*}[read_flops [[$inst findITerm X] getNet]]
    }
  }
  return [lsort -unique $found]
}

# Make a clock buffer at a place in um, between two nets
proc clock_buffer {name master input output x y} {
  global block db units
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# Give each memory a branch of its own
# A root buffer below the memory's clock pins drives both pins and the leaf buffers of its read-data flops,
# which stand among those flops along the pin edge. The memory is so clocked one buffer ahead of its
# flops, and the tree builder balances the branch as a whole against the rest of the tree.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $top(fifo_memory) $top(histogram_memory)]} {
    continue
  }
  regsub {\.u_macro$} [$inst getName] {} name
  set name [string map {. _} $name]
  set flops {}
  foreach pin [$inst getITerms] {
    if {[string match B_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      lappend flops {*}[read_flops [$pin getNet]]
    }
  }
  set flops [lsort -unique $flops]

  # Stand the root below the middle of the clock pins, outside the halo on the pin side
  set clock [[$inst findITerm B_CLK] getNet]
  set a_box [[$inst findITerm A_CLK] getBBox]
  set b_box [[$inst findITerm B_CLK] getBBox]
  set x [expr {([$a_box xCenter] + [$b_box xCenter]) / 2.0 / $units}]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[$box yMax] / $units + $top(macro_halo_y) + $kit(row_height)}]
  } else {
    set y [expr {[$box yMin] / $units - $top(macro_halo_y) - 2 * $kit(row_height)}]
  }
  set branch [odb::dbNet_create $block ${name}_clock]
  clock_buffer ${name}_clock_root $top(branch_root) $clock $branch $x $y
  foreach pin {A_CLK B_CLK} {
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $branch
  }

  # Cut the read flops into groups along the pin edge, a leaf buffer each
  set placed {}
  foreach flop $flops {
    set flop_box [$flop getBBox]
    lappend placed [list $flop [expr {[$flop_box xCenter] / $units}] [expr {[$flop_box yCenter] / $units}]]
  }
  set placed [lsort -real -index 1 $placed]
  set count [llength $placed]
  set groups [expr {($count + $top(tree_cluster_size) - 1) / $top(tree_cluster_size)}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set leaf_net [odb::dbNet_create $block ${name}_clock_$group]
    clock_buffer ${name}_clock_leaf_$group $top(branch_leaf) $branch $leaf_net \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    foreach member $members {
      set pin [[lindex $member 0] findITerm CLK]
      $pin disconnect
      $pin connect $leaf_net
    }
  }
  progress "cts: branch of $name, clock pins and $count read flops under $groups leaf buffers"
}
global_connect
detailed_placement
set_dont_touch [get_cells {*_clock_root *_clock_leaf_*}]

# Build the trees of clk and hclk
# The tool layer may add its own options to the list, such as the bound on skew.
set tree_options [list -sink_clustering_size $top(tree_cluster_size) -buf_list $top(tree_buffers)]
set tree_max_skew $top(tree_max_skew)
run_hook tree
clock_tree_synthesis {*}$tree_options

# Give every gated branch a tree of its own
# A branch of a few registers can be left hanging straight on its clock gate, which sign-off does not take
# for a tree. A buffer behind the gate mends that.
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
    insert_buffer -net $name -buffer_cell $top(branch_leaf) -buffer_name ${name}_tree -net_name ${name}_tree
    progress "cts: buffered the gated branch $name"
  }
}
progress "cts: $gates gated branches"

# Time the ports against the tree
# The port budgets count from the mean clock arrival, which the constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/tarpon_sf.func.sdc
estimate_parasitics -placement
report_top_stage tree

# Repair setup, then hold at both corners, in the functional mode
repair_timing -setup -setup_margin $top(setup_margin)
repair_timing -hold -hold_margin $top(hold_margin)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report and save
report_top_stage cts
save_stage cts
