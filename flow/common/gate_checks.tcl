# Placement gate checks
#
# Run on a saved stage with FLOW_BUILD, GATE_STAGE and GATE_SDC in the environment. It ends with status 1 on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin.

source flow/common/kit.tcl
source flow/common/stage.tcl

set failures 0

# Report one check
proc gate_result {name count detail} {
  global failures
  if {$count == 0} {
    progress "pass: $name"
  } else {
    progress "FAIL: $name: $count $detail"
    incr failures
  }
}

# Read the stage and its constraints
read_kit_libraries
read_db $build/$::env(GATE_STAGE).odb
set block [ord::get_db_block]

# Count the warnings of the constraint reader
# A pattern that matches nothing is only a warning in the timer, so every warning that reading the SDC prints is
# counted from the log that the caller keeps, between these two markers.
puts "-- gate: constraints begin"
read_sdc $::env(GATE_SDC)
puts "-- gate: constraints end"
set_kit_wire_values
estimate_parasitics -placement

# Check unconstrained endpoints, ports without delay and loops
set clean [check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -loops]
gate_result "timing setup (unconstrained endpoints, ports without delay, loops)" \
  [expr {$clean ? 0 : 1}] "problem group, listed above"

# Check unclocked registers, the spare flops aside
# The spare flops hang behind spare clock gates whose enables are tied low, so the timer finds no clock at
# them. Every other unclocked register pin fails, and a count that the list does not match fails too.
with_output_to_variable unclocked {check_setup -verbose -no_clock}
set listed 0
set expected 0
set spares 0
set others {}
foreach line [split $unclocked "\n"] {
  if {[regexp {There (?:are|is) (\d+) unclocked register/latch pins?} $line -> expected]} {
    continue
  }
  if {[regexp {^\s+(\S+/\S+)\s*$} $line -> pin]} {
    incr listed
    if {[is_spare $pin]} {
      incr spares
    } else {
      lappend others $pin
    }
  } elseif {[string trim $line] ne ""} {
    puts $line
  }
}
if {$listed != $expected} {
  gate_result "unclocked registers read" 1 "of $expected listed pins not parsed ($listed read)"
}
progress "gate: $spares spare flops behind their held gates, no clock by design"
gate_result "every register but the spares clocked" [llength $others] \
  "unclocked register pins: [lrange $others 0 4]"

# Check each macro: placed, inside the core, on the grid, without overlap
set grid [expr {int(round(0.005 * [$block getDbUnitsPerMicron]))}]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    progress "macro $name is not placed"
    incr illegal
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    progress "macro $name lies outside the die"
    incr illegal
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    progress "macro $name is off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0} {
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] \
          && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        progress "macro $name overlaps [$other getName]"
        incr illegal
      }
    }
  }
}
gate_result "macros placed, inside the die, on the grid and apart ([llength $macros] macros)" $illegal \
  "faults, listed above"

# Check that every supply pin of every instance is connected to a supply net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || ![$net isSpecial]} {
        if {$open < 20} {
          progress "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
        incr open
      }
    }
  }
}
gate_result "every supply pin on a supply net" $open "pins"

# Check that the grid reaches every supply net's pins
foreach net [$block getNets] {
  if {[$net isSpecial] && ([$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND")} {
    set result [catch {check_power_grid -net [$net getName]} message]
    gate_result "power grid of [$net getName] connected" $result $message
  }
}

if {$failures > 0} {
  progress "gate: $failures checks failed"
  exit 1
}
progress "gate: every check passed"
