# Port timing of the top, flat, with tile models or from its own timing model

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set_thread_count 4

set corner $::env(PORT_CORNER)
set source $::env(PORT_SOURCE)
set table $::env(PORT_TABLE)
lassign [dict get $top(corners) $corner] scene memories
define_corners $scene
progress "port timing: $source, $corner corner ($scene)"

# Read the routed block, each tile as its own netlist
if {$source eq "flat"} {
  read_liberty -corner $scene $kit(platform)/lib/sg13g2_stdcell_$scene.lib
  read_liberty -corner $scene $top(sram_views)/lib/$top(fifo_memory)_$memories.lib
  read_liberty -corner $scene $top(sram_views)/lib/$top(histogram_memory)_$memories.lib
  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design tarpon_sf
}

# Or read the routed top with each tile as its timing model, as the block's own sign-off times it
# The sign-off helper's mean clock arrival then counts the top's registers alone, as when the hand-off SDC
# was written.
if {$source eq "block"} {
  read_liberty -corner $scene $kit(platform)/lib/sg13g2_stdcell_$scene.lib
  read_liberty -corner $scene $top(sram_views)/lib/$top(fifo_memory)_$memories.lib
  read_liberty -corner $scene $top(sram_views)/lib/$top(histogram_memory)_$memories.lib
  read_liberty -corner $scene $top(tile_views)/$top(tile)_$corner.lib
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design tarpon_sf
}

# Or read the model, placed alone in a wrapper with the same ports
# The wrapper's ports are the model's pins, so a pin that the Liberty lacks is missing here too.
if {$source eq "model"} {
  read_liberty -corner $scene $::env(PORT_LIBRARY)
  set buses {}
  set directions {}
  set scalars {}
  foreach pin [get_lib_pins */tarpon_sf/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict set directions $base $direction
      dict lappend buses $base $bit
    } else {
      dict set scalars $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    lappend declarations "  [dict get $directions $base] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
    lappend connections "    .$base\($base\)"
  }
  dict for {name direction} $scalars {
    lappend declarations "  $direction $name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper [file rootname $table].v
  set handle [open $wrapper w]
  puts $handle "module tarpon_sf_model ([join [concat [dict keys $buses] [dict keys $scalars]] {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  tarpon_sf u_model (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design tarpon_sf_model
}

# Read the constraints and, for the flat block, the parasitics of the top and of each tile
# The parasitics come first, so that the helper of the project's file measures the clock arrival on the routed
# wires, and again after the constraints, since a load set later is timed wrongly until they are read anew.
proc read_flat_parasitics {} {
  global scene
  read_spef -corner $scene $::env(FLAT_TOP_PARASITICS)/$scene.spef
  foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    read_spef -corner $scene -path $tile $::env(FLAT_TILE_PARASITICS)/$scene.spef
  }
}

# Compare the hand-off SDC and the project's file without the credit of common clock paths
# The credit between a port's reference pin and a register depends on where in the tree the pin stands, and
# the helper of the project's file picks its pin anew in every session. On the release-1.0 layout two pins
# within 1 ps of the mean moved an output's slack by up to 0.16 ns through it.
set constraints $::env(PORT_CONSTRAINTS)
if {$constraints in {plain project}} {
  set ::sta_crpr_enabled 0
  progress "port timing: $constraints constraints, without the credit of common clock paths"
}

# A plain SDC must leave the sign-off helper undefined, as in a chip's timer without it
set helper {at_mean_arrival mean_clock_arrival}
if {$constraints eq "plain" && [llength [info commands [lindex $helper 0]]]} {
  progress "port timing: FAIL, the session defines the sign-off helper before reading $::env(PORT_SDC)"
  exit 1
}
if {$source eq "flat"} {
  read_flat_parasitics
}
if {$source eq "block"} {
  read_spef -corner $scene $::env(FLAT_TOP_PARASITICS)/$scene.spef
}
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
progress "port timing: read $::env(PORT_SDC)"
foreach command $helper {
  if {$constraints eq "plain" && [llength [info commands $command]]} {
    progress "port timing: FAIL, reading $::env(PORT_SDC) defines the sign-off helper's $command"
    exit 1
  }
}
if {$source eq "flat"} {
  read_flat_parasitics
  progress "port timing: parasitics of the top and of each tile"
}
if {$source eq "block"} {
  read_spef -corner $scene $::env(FLAT_TOP_PARASITICS)/$scene.spef
  progress "port timing: parasitics of the top, each tile by its model"
}

# Find the worst path of one side through a port, as {slack clock check}
proc port_path {port side} {
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
      continue
    }
    set clock [get_name $clock]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $clock [$path check_role]]
    }
  }
  return $worst
}

# Write the worst setup and hold slack of every port
set handle [open $table w]
puts $handle "port\tdirection\tclock\tsetup\thold\tsetup check\thold check"
set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set setup [port_path $port max]
  set hold [port_path $port min]
  set clock [lindex [concat $setup $hold] 1]
  set setup_slack [expr {[llength $setup] ? [format %.4f [lindex $setup 0]] : "-"}]
  set hold_slack [expr {[llength $hold] ? [format %.4f [lindex $hold 0]] : "-"}]
  set setup_check [expr {[llength $setup] ? [lindex $setup 2] : "-"}]
  set hold_check [expr {[llength $hold] ? [lindex $hold 2] : "-"}]
  if {[llength $setup] || [llength $hold]} {
    incr timed
  }
  puts $handle [join [list $name $direction [expr {$clock eq "" ? "-" : $clock}] $setup_slack $hold_slack \
    $setup_check $hold_check] "\t"]
}

# Write the clock arrival at the registers of the flat block, early and late
# The model gives the same figures as its clock tree path arcs.
if {$source eq "flat"} {
  foreach clock {clk hclk} {
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      with_output_to_variable arrival {report_arrival -scene $scene -digits 4 $pin}
      if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> low high]} {
        lappend early $low
        lappend late $high
      }
    }
    puts $handle [format "@latency %s\t%d registers\t%.4f\t%.4f" $clock [llength $early] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
}
close $handle
progress "port timing: $timed of [llength [get_ports *]] ports timed, wrote $table"
