# Top placement

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/common/net_tree.tcl
source flow/common/spares.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
source flow/top/scan.tcl
source flow/top/report.tcl
set_thread_count 4

# Read the floorplan
read_top_libraries slow
read_db $build/floorplan.odb
read_sdc constraints/tarpon_sf.func.sdc
set_kit_wire_values
set_routing_layers -signal $top(min_layer)-$top(max_layer) -clock $top(min_layer)-$top(max_layer)
set block [ord::get_db_block]
run_hook place

# Place the cells, timing driven
global_placement -timing_driven -density $top(place_density)

# Move each lane's read register and its bank select beside the banks' data pins
# The placer pulls part of the register toward the tile, off the banks' clock branch, so each bit goes to the
# middle of the channel below its pins, and the legalizer finds it a site there. Only the flops that take the
# data and the cells on the way to them move.
proc read_cone {net depth} {
  set found {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {![$pin isInputSignal] || [$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      if {[[$pin getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    if {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set path [read_cone [$output getNet] [expr {$depth - 1}]]
          if {[llength $path]} {
            lappend found $inst {*}$path
          }
        }
      }
    }
  }
  return $found
}

if {[info exists top(read_select_depth)] && $top(read_select_depth) > 0} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $top(fifo_memory) || ![regexp {^(.*g_bank\D*)0(\D.*)$} [$inst getName] -> head tail]} {
      continue
    }
    set partner [$block findInst ${head}1$tail]
    set middle [expr {([[$inst getBBox] yMax] + [[$partner getBBox] yMin]) / 2}]
    foreach pin [$inst getITerms] {
      if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
        continue
      }
      set x [[$pin getBBox] xCenter]
      foreach cell [lsort -unique [read_cone [$pin getNet] $top(read_select_depth)]] {
        $cell setLocation $x $middle
        incr moved
      }
    }
  }
  progress "place: $moved read register and select cells moved beside their banks' data pins"
}
estimate_parasitics -placement
report_top_stage global_place

# Move the reset synchronizer and its bypass to the root of the reset tree, beside rst_n
# The placer puts them among their loads in the middle of the south band, far from the pin.
set units [expr {double([$block getDbUnitsPerMicron])}]
lassign [pin_centre [lindex [[$block findBTerm $top(reset_port)] getBPins] 0]] pin_x pin_y
set bypass ""
foreach pin [[$block findNet $top(reset_stage)] getITerms] {
  if {[$pin isInputSignal] && [string match sg13g2_mux2_* [[[$pin getInst] getMaster] getName]]} {
    set bypass [$pin getInst]
  }
}
if {$bypass eq ""} {
  error "place: no bypass multiplexer behind $top(reset_stage)"
}
set reset_cells [list $bypass {*}[lmap name $top(reset_flops) {$block findInst $name}]]
set offset 0.0
foreach inst $reset_cells {
  $inst setLocation [expr {round(($pin_x + $top(reset_root_offset) + $offset) * $units)}] \
    [expr {round(($pin_y + $top(reset_root_offset)) * $units)}]
  set offset [expr {$offset + 8.0}]
}
progress "place: reset synchronizer and bypass moved beside $top(reset_port)"

# Stitch the top's chains by location, one clock at a time
dict for {clock numbers} $top(scan_chains) {
  stitch_clock_chains $clock $numbers $top(scan_band) $top(scan_not_last)
}
save_stage global_place

# Add the spare groups, after the chains so that they stay off them
# Compute-side spare flops take the compute reset behind its bypass, and bus-side ones the fabric reset.
insert_spares top [dict create clk [[[$bypass findITerm X] getNet] getName] hclk $top(fabric_reset_port)]
save_stage spares

# Buffer the ports
estimate_parasitics -placement
buffer_ports

# Plan the trees of the scan enable and the compute reset
# Each is a balanced tree from its root, with repeaters along the south band to the columns far from the
# southwest corner, and is held so that the repairs neither chain it nor make it smaller. The reset tree's
# root buffer stands beside the bypass. Synthesis gates a few memory enables by an inverted scan enable, so
# those pins get a tree of their own below one inverter beside the scan enable's port buffer.
set spine [expr {([[[$block findInst $top(spine_below)] getBBox] yMax] + \
  [[[$block findInst $top(spine_above)] getBBox] yMin]) / 2.0 / $units}]
set cuts {}
for {set lane 1} {$lane < $top(lanes)} {incr lane} {
  set west [[[$block findInst u_tile[expr {$lane - 1}]] getBBox] xMax]
  set east [[[$block findInst u_tile$lane] getBBox] xMin]
  lappend cuts [expr {($west + $east) / 2.0 / $units}]
}
set scan_net [port_tree_net $top(scan_enable) $top(tree_root)]
plan_polarity_trees $scan_net scan_en_tree $top(tree_inverter) $top(tree_levels) $top(tree_fanout) \
  $top(tree_reach) $spine $cuts
hold_net_tree $scan_net 1

set reset_net [[$bypass findITerm X] getNet]
flatten_net $reset_net
set root [odb::dbInst_create $block [[ord::get_db] findMaster $top(tree_root)] rst_n_tree_root]
set root_net [odb::dbNet_create $block rst_n_tree_root_net]
$root setLocation {*}[$bypass getLocation]
$root setPlacementStatus PLACED
foreach pin [$reset_net getITerms] {
  if {[$pin isInputSignal]} {
    $pin disconnect
    $pin connect $root_net
  }
}
[$root findITerm A] connect $reset_net
[$root findITerm X] connect $root_net
plan_net_tree $root_net rst_n_tree $top(tree_levels) $top(tree_fanout) $top(tree_reach) $spine $cuts
hold_net_tree $reset_net 1
foreach inst $reset_cells {
  $inst setDoNotTouch 1
}

# Plan the tree of the fabric reset
# Its ends are the bus slave's and the control's flops in the west strip, so it needs neither repeaters
# nor a subtree per column.
set fabric_net [port_tree_net $top(fabric_reset_port) $top(tree_root)]
flatten_net $fabric_net
plan_net_tree $fabric_net hresetn_tree $top(tree_levels) $top(tree_fanout)
hold_net_tree $fabric_net 1
global_connect
detailed_placement

# Repair slew, load and fanout
estimate_parasitics -placement

# Keep a buffer at every port
# Timing repair takes out buffers that it finds of no use, port buffers too, and sign-off wants one at each
# port. A port's own net is held, so that its buffer stays, though it may still be resized.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$port getName] ni $top(clock_ports)} {
    $net setDoNotTouch 1
  }
}
repair_design
report_net_tree $top(scan_enable) [port_tree_net $top(scan_enable)]
report_net_tree $top(reset_port) $reset_net
report_net_tree $top(fabric_reset_port) $fabric_net

# Repair setup on the estimated wires
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
run_hook placed

# Report and save
report_top_stage place
save_stage place

# Route globally for a congestion map
# The routes only feed the report, since the placement was saved before them.
global_route -allow_congestion -congestion_report_file $reports/place.route_map.rpt
set crowded 0
if {[file exists $reports/place.route_map.rpt]} {
  set report [open $reports/place.route_map.rpt]
  set crowded [regexp -all -line {^violation type} [read $report]]
  close $report
}
progress "place: $crowded crowded places at global routing (reports/place.route_map.rpt)"
