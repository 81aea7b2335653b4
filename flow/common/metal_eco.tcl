# Metal-only ECO

source flow/common/kit.tcl
source flow/common/stage.tcl

# Read the signed-off level at the slow and fast corners
set level $::env(ECO_LEVEL)
if {$level eq "tile"} {
  source flow/tile/settings.tcl
  array set settings [array get tile]
  set scenes $tile(corners)
  read_kit_corners $scenes
  set sdc constraints/tarpon_tile.func.sdc
} else {
  source flow/top/settings.tcl
  source flow/top/views.tcl
  source flow/top/report.tcl
  set_thread_count 4
  array set settings [array get top]
  set scenes [read_top_corners $top(repair_corners)]
  set sdc constraints/tarpon_sf.func.sdc
}
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $sdc
set_kit_wire_values
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) -clock $settings(min_layer)-$settings(max_layer)
set block [ord::get_db_block]
progress "eco: base $::env(ECO_BASE), changes $::env(ECO_CHANGES)"

# Note every cell's master, place and orientation, fill, decap and diode cells too
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}
set before [cell_states]
progress "eco: [dict size $before] cells held in place"

# Take out the metal fill, which is made again from the new wires
set fills [llength [$block getFills]]
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
progress "eco: $fills metal fill shapes taken out"

# Apply the change list
# Each line is one of: disconnect INSTANCE PIN, connect INSTANCE PIN NET, net NAME (a new signal net), rename
# INSTANCE NAME (a spare that takes the name of the register it becomes, so that the proofs pair them).
# Every net that loses or gains a pin is routed again. The spares and their tie nets are held against the
# repairs, so each change lifts the hold for its own pin only.
foreach {layer adjustment} $settings(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set touched {}
set renamed {}
set changes 0
set handle [open $::env(ECO_CHANGES)]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] != 2 || [$block findNet [lindex $words 1]] ne "NULL"} {
        error "eco: line $number: a new net needs a name that is not taken: $line"
      }
      odb::dbNet_create $block [lindex $words 1]
    }
    disconnect - connect {
      lassign $words action name pin_name net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: line $number: no cell $name"
      }
      set pin [$inst findITerm $pin_name]
      if {$pin eq "NULL"} {
        error "eco: line $number: $name has no pin $pin_name"
      }
      if {$action eq "disconnect"} {
        if {[llength $words] != 3 || [$pin getNet] eq "NULL"} {
          error "eco: line $number: nothing to disconnect: $line"
        }
        set net [$pin getNet]
        dict set touched [$net getName] 1
        set held_inst [$inst isDoNotTouch]
        set held_net [$net isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $pin disconnect
        $inst setDoNotTouch $held_inst
        $net setDoNotTouch $held_net
      } else {
        set net [$block findNet $net_name]
        if {[llength $words] != 4 || $net eq "NULL" || [$pin getNet] ne "NULL"} {
          error "eco: line $number: connect needs a free pin and a net that exists: $line"
        }
        set held_inst [$inst isDoNotTouch]
        set held_net [$net isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $pin connect $net
        $inst setDoNotTouch $held_inst
        $net setDoNotTouch $held_net
        dict set touched $net_name 1
      }
      incr changes
    }
    rename {
      lassign $words action name new_name
      set inst [$block findInst $name]
      if {[llength $words] != 3 || $inst eq "NULL" || [$block findInst $new_name] ne "NULL"} {
        error "eco: line $number: rename needs a cell and a name that is not taken: $line"
      }
      $inst rename $new_name
      dict set renamed $new_name $name
      incr changes
    }
    default {
      error "eco: line $number: unknown change: $line"
    }
  }
}
close $handle
if {$changes == 0} {
  error "eco: $::env(ECO_CHANGES) holds no change"
}

# Read the change's own constraints, which name its new registers
if {[info exists ::env(ECO_SDC)]} {
  foreach extra $::env(ECO_SDC) {
    read_sdc $extra
    progress "eco: read $extra"
  }
}

# Take up the wires of every touched net
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} {
    error "eco: $name is a supply net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rewired
}
global_route -end_incremental
progress "eco: $changes pin changes, $rewired nets to route again"

# Stop before detailed routing when only the connected netlist is wanted, for power before routing
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "connect"} {
  write_def $build/final.def
  write_verilog $build/final.v
  progress "eco: connected, not routed: wrote $build/final.def and $build/final.v"
  exit
}

# Route them in detail
detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
set violations [count_violations $reports/eco.drc.rpt]
progress "eco: $violations violations after detailed routing"
if {$violations} {
  error "eco: the router left $violations violations"
}

# Stop if any cell was added, removed, moved, flipped or resized, with renamed cells under their old names
set after {}
dict for {name state} [cell_states] {
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  dict set after $name $state
}
set changed {}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $after $name] ne $state} {
    lappend changed "$name [dict get $state] became [dict get $after $name]"
  }
}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend changed "$name added"
  }
}
if {[llength $changed]} {
  error "eco: [llength $changed] cells changed, which a metal-only change must not do: [lrange $changed 0 4]"
}
progress "eco: every cell where it stood, [dict size $renamed] renamed"

# Check the antenna rules, since a metal-only change can add no diode
set antennas [check_antennas -report_file $reports/eco.antenna.rpt]
progress "eco: $antennas nets over the antenna rules"
if {$antennas} {
  error "eco: $antennas nets over the antenna rules; connect a spare diode in the change list"
}

# Save the routed level and its netlist
save_stage routed
write_verilog $build/final.v
progress "eco: wrote $build/final.v"
