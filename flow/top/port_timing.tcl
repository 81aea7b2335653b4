# Port timing of the top, flat or from its timing model

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set_thread_count 4

set corner $::env(PORT_CORNER)
set source $::env(PORT_SOURCE)
set table $::env(PORT_TABLE)
set scratch [file dirname $table]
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
  set wrapper $scratch/tarpon_sf_model_$corner.v
  set handle [open $wrapper w]
  puts $handle "module tarpon_sf_model ([join [concat [dict keys $buses] [dict keys $scalars]] {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  tarpon_sf u_model (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design tarpon_sf_model
}

# Write the constraints that both sides share
# These are the model's constraints, with each port's budget counted from the clock at the port rather than
# from the mean arrival at the registers, since a model has no registers to take a mean over. rst_n gets an
# input delay on clk in place of its delay bound, so that its recovery arc is compared as a check against the
# clock, the only form that the model has of it.
set handle [open $::env(PORT_SDC)]
set text [read $handle]
close $handle
set kept {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate)\s} $line]} {
    continue
  }
  if {[regexp {^\s*set_max_delay\s.*-from \[get_ports rst_n\]} $line]} {
    lappend kept "set_input_delay -clock clk 0.0 \[get_ports rst_n\]"
    continue
  }
  lappend kept [regsub -all {\[at_mean_arrival (\w+)\]} $line {[list -clock \1]}]
}
set port_sdc $scratch/port_timing_$source\_$corner.sdc
set handle [open $port_sdc w]
puts $handle [join $kept "\n"]
close $handle
set ::clock_tree_built 1
read_sdc $port_sdc
progress "port timing: read $port_sdc"

# Read the parasitics of the flat block, the tile's once for each instance
if {$source eq "flat"} {
  read_spef -corner $scene $::env(FLAT_TOP_PARASITICS)/$scene.spef
  foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    read_spef -corner $scene -path $tile $::env(FLAT_TILE_PARASITICS)/$scene.spef
  }
  progress "port timing: parasitics of the top and of each tile"
}

# Find the worst path of one side through a port, as {slack clock}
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
      set worst [list $slack $clock]
    }
  }
  return $worst
}

# Write the worst setup and hold slack of every port
set handle [open $table w]
puts $handle "port\tdirection\tclock\tsetup\thold"
set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set setup [port_path $port max]
  set hold [port_path $port min]
  set clock [lindex [concat $setup $hold] 1]
  set setup_slack [expr {[llength $setup] ? [format %.4f [lindex $setup 0]] : "-"}]
  set hold_slack [expr {[llength $hold] ? [format %.4f [lindex $hold 0]] : "-"}]
  if {[llength $setup] || [llength $hold]} {
    incr timed
  }
  puts $handle "$name\t$direction\t[expr {$clock eq "" ? "-" : $clock}]\t$setup_slack\t$hold_slack"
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
