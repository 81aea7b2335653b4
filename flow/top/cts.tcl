# Top clock tree

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/net_tree.tcl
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
# With select_depth above 0, the search also passes that many levels of other logic, such as a bank select.
proc read_flops {net {select_depth 0}} {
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
      lappend found {*}[read_flops [[$inst findITerm X] getNet] $select_depth]
    } elseif {$select_depth > 0 && ![$master isSequential]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[read_flops [$output getNet] [expr {$select_depth - 1}]]
        }
      }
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
# flops, and the tree builder balances the branch as a whole against the rest of the tree. Memories whose
# read data meet in the same flops, such as a lane's two banks, share one branch, its root between them.
set select_depth [expr {[info exists top(read_select_depth)] ? $top(read_select_depth) : 0}]
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $top(fifo_memory) $top(histogram_memory)]} {
    continue
  }
  set flops {}
  foreach pin [$inst getITerms] {
    if {[string match *_DOUT* [[$pin getMTerm] getName]] && ![string match *BIST* [[$pin getMTerm] getName]] \
        && [$pin getNet] ne "NULL" && ([string match B_DOUT* [[$pin getMTerm] getName]] || $select_depth > 0)} {
      lappend flops {*}[read_flops [$pin getNet] $select_depth]
    }
  }
  set flops [lsort -unique $flops]
  set shared -1
  for {set index 0} {$index < [llength $branches]} {incr index} {
    set other [lindex $branches $index 1]
    if {[llength $flops] && [llength [lmap flop $flops {expr {$flop in $other ? $flop : [continue]}}]]} {
      set shared $index
    }
  }
  if {$shared < 0} {
    lappend branches [list [list $inst] $flops]
  } else {
    lassign [lindex $branches $shared] members other
    lset branches $shared [list [concat $members [list $inst]] [lsort -unique [concat $other $flops]]]
  }
}

foreach entry $branches {
  lassign $entry members flops
  regsub {\.u_macro$} [[lindex $members 0] getName] {} name
  set name [string map {. _ [ "" ] "" \\ ""} $name]

  # Stand the root below the middle of the clock pins, outside the halo on the pin side
  set clock_pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set pins [lmap pin {A_CLK B_CLK} {expr {[$inst findITerm $pin] ne "NULL" ? [$inst findITerm $pin] : [continue]}}]
    set x 0.0
    foreach pin $pins {
      set x [expr {$x + [[$pin getBBox] xCenter] / $units / [llength $pins]}]
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set y [expr {[$box yMax] / $units + $top(macro_halo_y) + $kit(row_height)}]
    } else {
      set y [expr {[$box yMin] / $units - $top(macro_halo_y) - 2 * $kit(row_height)}]
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend clock_pins {*}$pins
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set clock [[lindex $clock_pins end] getNet]
  set branch [odb::dbNet_create $block ${name}_clock]
  clock_buffer ${name}_clock_root $top(branch_root) $clock $branch $x $y

  # Give the memories a driver of their own beside the root when the root's fanout would pass the kit's limit
  # This happens where two banks share 64 read flops, whose eight leaves already fill the root.
  set leaves [expr {([llength $flops] + $top(tree_cluster_size) - 1) / $top(tree_cluster_size)}]
  set memory_net $branch
  if {[llength $clock_pins] + $leaves > $top(tree_cluster_size)} {
    set memory_net [odb::dbNet_create $block ${name}_clock_memories_net]
    clock_buffer ${name}_clock_memories $top(branch_root) $clock $memory_net $x $y
  }
  foreach pin $clock_pins {
    $pin disconnect
    $pin connect $memory_net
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

# Take the spare clock gates off their clocks until the tree is built
set spare_gates {}
if {$top(spare_gates_after_tree)} {
  foreach inst [$block getInsts] {
    if {[string match spare_clock_gate_* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
      set pin [$inst findITerm CLK]
      lappend spare_gates [list $inst [[$pin getNet] getName]]
      $pin disconnect
    }
  }
  progress "cts: [llength $spare_gates] spare clock gates off the tree builder's sinks"
}

# Lay the trunk of clk and hang its sinks on the taps
source flow/top/clock_trunk.tcl
global_connect
detailed_placement
set_dont_touch [get_cells {*_clock_root *_clock_memories *_clock_leaf_* clk_trunk_* clk_tap_*}]

# Plan the tree behind every clock gate
# Groups of at most eight registers get a leaf buffer each, and a root buffer behind the gate drives them.
# The tree builder, when it is given the gated nets, pads every one of them to the latency of the largest.
# With top(gated_bank_sides) set, registers on two sides of a bank's edge never share a leaf, because the wire
# between them would run round the bank or along it. Only the FIFOs' trees of more than one leaf stand by banks.
set column_cuts {}
set row_cuts {}
if {[info exists top(gated_bank_sides)] && $top(gated_bank_sides)} {
  foreach memory [$block getInsts] {
    if {[[$memory getMaster] getName] eq $top(fifo_memory)} {
      set box [$memory getBBox]
      lappend column_cuts [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}]
      lappend row_cuts [expr {[$box yMin] / $units}] [expr {[$box yMax] / $units}]
    }
  }
  set column_cuts [lsort -real -unique $column_cuts]
  set row_cuts [lsort -real -unique $row_cuts]
}
set gates 0
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set name [[$output getNet] getName]
  set sinks [llength [lsearch -all [lmap pin [[$output getNet] getITerms] {$pin isInputSignal}] 1]]
  set sides [expr {$sinks > $top(tree_cluster_size) && [string match u_fifo* [$inst getName]]}]
  plan_net_tree [$output getNet] ${name}_tree [list $top(gated_leaf)] $top(tree_cluster_size) 0 "" \
    [expr {$sides ? $column_cuts : {}}] [expr {$sides ? $row_cuts : {}}]
  insert_buffer -net $name -buffer_cell $top(gated_root) -buffer_name ${name}_tree_root -net_name ${name}_tree_root
  incr gates
}
progress "cts: planned trees behind $gates clock gates"

# Build the trees below the taps and of hclk
# The tree builder keeps the gated trees and balances each tap through them.
set tap_nets [lmap group [lsearch -all -inline -not -glob [dict keys $tap_drivers] tile*] {
  [[[$block findInst [dict get $tap_drivers $group]] findITerm X] getNet] getName
}]
set tree_options [list -sink_clustering_size $top(tree_cluster_size) -buf_list $top(tree_buffers) \
  -clk_nets [concat $tap_nets hclk]]
set tree_max_skew $top(tree_max_skew)
run_hook tree
clock_tree_synthesis {*}$tree_options

# Split the taps that drive more than the kit's fanout limit
# The tree builder leaves the clock gates on the tap net beside its own first level, so a tap of the
# histogram row can drive over twenty loads. A level of buffers in groups of eight takes them, and the trim
# below weighs the tap with its new level.
foreach net_name $tap_nets {
  set net [$block findNet $net_name]
  set loads [llength [lsearch -all -inline -not [lmap pin [$net getITerms] {$pin isInputSignal}] 0]]
  if {$loads > $top(tree_fanout)} {
    plan_net_tree $net ${net_name}_split [list $top(tap_split_buffer)] $top(tree_fanout)
    progress "cts: $net_name split, $loads loads in groups of at most $top(tree_fanout)"
  }
}
detailed_placement

# Hang each spare clock gate on the nearest branch of its clock
# A branch is a net of the tree builder's above its leaves, or of a tap's split, that drives only tree buffers
# and has room under the fanout limit. The gate moves, with its tie-low, to the branch's nearest pin, so that
# the branch carries one more input pin and a short stub. The wire to the gate's own tree, which can run some
# hundred um round a tile, is then behind the gate and draws no power while the gate is off.
foreach entry $spare_gates {
  lassign $entry inst clock
  set patterns [expr {$clock eq "clk" ? {clkbuf_*_clk_tap_* clk_tap_*_split_*} : [list clkbuf_*_$clock]}]
  lassign [pin_centre [$inst findITerm CLK]] gate_x gate_y
  set best ""
  set best_distance 0
  foreach driver [$block getInsts] {
    if {![matches_any [$driver getName] $patterns] || [string match clkbuf_leaf_* [$driver getName]]} {
      continue
    }
    set net [[$driver findITerm X] getNet]
    set loads [lsearch -all -inline -not [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : 0}}] 0]
    if {[llength $loads] >= $top(tree_fanout)} {
      continue
    }
    set branch 1
    foreach pin $loads {
      if {![matches_any [[[$pin getInst] getMaster] getName] $kit(tree_cells)]} {
        set branch 0
      }
    }
    if {!$branch} {
      continue
    }
    foreach pin [$net getITerms] {
      lassign [pin_centre $pin] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_point [list $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "cts: no branch of $clock for [$inst getName]"
  }
  lassign $best_point x y
  set tie [[[[$inst findITerm GATE] getNet] getFirstOutput] getInst]
  foreach cell [list $inst $tie] offset {0.0 8.0} {
    $cell setLocation [expr {round(($x + $offset) * $units)}] [expr {round($y * $units)}]
    $cell setPlacementStatus PLACED
  }
  [$inst findITerm CLK] connect $best
  progress [format "cts: %s moved %.1f um onto %s" [$inst getName] $best_distance [$best getName]]
}
detailed_placement

# Time the tree on global routes
# Placement estimates give every clock wire the same low-layer values, which makes the long risers to the
# north taps look about 0.15 ns slower than they route on Metal4 and Metal5.
set ::clock_tree_built 1
read_sdc constraints/tarpon_sf.func.sdc
foreach {layer adjustment} $top(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing

# Trim the taps to the latest group at the slow corner
# Every group but the latest gets pads worth the difference of the middles of the spans, a tile with its own
# insertion at its slew. A second round corrects toward the same aim with the pad delay that the first one
# gave. Pads can't be taken out again, so an aim raised by an overshoot would only ratchet upward.
set scene [lindex $scenes 0]
set corner [lindex $top(repair_corners) 0]
set pad_delay $top(pad_delay)
set padded {}
foreach round {1 2} {
  set spans [group_spans $scene $corner]
  set middles [dict map {group span} $spans {expr {([lindex $span 0] + [lindex $span 1]) / 2}}]
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $middles]]
  } else {
    set gains {}
    dict for {group count} $padded {
      lappend gains [expr {([dict get $middles $group] - [dict get $before $group]) / $count}]
    }
    if {[llength $gains]} {
      set pad_delay [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
    }
  }
  set before $middles
  set added 0
  foreach group [lsort [dict keys $spans]] {
    lassign [dict get $spans $group] low high
    set count [expr {int(floor(($target - [dict get $middles $group]) / $pad_delay + 0.5))}]
    progress [format "cts: round %d, %s at %.3f to %.3f ns, aim %.3f ns, %d pads of %.3f ns" $round $group \
      $low $high $target [expr {max($count, 0)}] $pad_delay]
    if {$count > 0} {
      pad_tap [dict get $tap_drivers $group] $count
      if {$round == 1} {
        dict set padded $group $count
      }
      incr added $count
    }
  }
  if {!$added} {
    break
  }
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
set_dont_touch [get_cells {clk_trunk_* clk_tap_*}]

# Report the spans as trimmed
set spans [group_spans $scene $corner]
dict for {group span} $spans {
  progress [format "cts: %s at %.3f to %.3f ns" $group {*}$span]
}

# Time the ports against the tree
# The port budgets count from the mean clock arrival, which the constraints find once the tree is built.
read_sdc constraints/tarpon_sf.func.sdc
estimate_parasitics -placement
report_top_stage tree

# Repair setup, then hold at both corners, in the functional mode
# With top(hold_fast_alone) set, hold is left to the cts_hold stage.
repair_timing -setup -setup_margin $top(setup_margin)
if {!$top(hold_fast_alone)} {
  repair_timing -hold -hold_margin $top(hold_margin)
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report and save
report_top_stage cts
save_stage cts
