# Spare cells

# Follow a flop's clock pin back to a port, through buffers, inverters and clock gates
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach name {CLK A} {
      set pin [$driver findITerm $name]
      if {$pin ne "NULL"} {
        set input $pin
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Connect an instance pin to a net by name
proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spares: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# Tie every input of a list to low, through tie cells of at most fanout inputs, placed at x y
proc spare_ties {prefix pins fanout x y} {
  global block db units
  set ties {}
  set nets {}
  set count 0
  set net NULL
  foreach pin $pins {
    if {$count % $fanout == 0} {
      set number [expr {$count / $fanout}]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo$number]
      $tie setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${prefix}_low$number]
      spare_connect $tie L_LO $net
      lappend ties $tie
      lappend nets $net
    }
    $pin connect $net
    incr count
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  return $ties
}

# Insert the spare groups and their clock gates
# The groups follow the placed logic: scripts/spare_sites.py puts a site within the reach of every logic
# cell and gives each group flops of every clock whose flops it serves. domains maps each clock port to the
# reset net of its spare flops. Each spare flop is clocked behind a spare clock gate whose enable is tied
# low, so that the flops are clocked for timing but draw no clock power, and an ECO turns a gate on by
# moving its enable to a spare tie-high.
proc insert_spares {settings_name domains} {
  global block db units reports build
  upvar #0 $settings_name settings
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]

  # Write the logic cells and the flops with their clocks
  set cells_file $build/spares.cells.txt
  set handle [open $cells_file w]
  set flops 0
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set kind logic
    if {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} {
      set port [clock_port_of $inst]
      if {[dict exists $domains $port]} {
        set kind flop:$port
        incr flops
      }
    }
    incr logic
    puts $handle [format "%.3f %.3f %s" [expr {[$box xCenter] / $units}] [expr {[$box yCenter] / $units}] $kind]
  }
  close $handle
  progress "spares: $logic logic cells, $flops of them flops on [join [dict keys $domains] {, }]"

  # Plan the sites
  set sites_file $build/spares.sites.txt
  set log [exec python3 scripts/spare_sites.py --cells $cells_file --pitch $settings(spare_pitch) \
    --reach $settings(spare_reach) --flops $settings(spare_flops) --gate-size $settings(spare_gate_size) \
    --out $sites_file 2>@1]
  foreach line [split $log "\n"] {
    progress $line
  }

  # Read the plan
  set gates {}
  set groups {}
  set handle [open $sites_file]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split [regsub -all {\s+} [string trim $line] " "] " "]
    switch [lindex $fields 0] {
      gate {
        lappend gates [lrange $fields 1 end]
      }
      group {
        lappend groups [lrange $fields 1 end]
      }
      default {
        close $handle
        error "spares: unparsed line in $sites_file: $line"
      }
    }
  }
  close $handle

  # Make the clock gates, enables tied low
  set area 0.0
  set count 0
  set gate_nets [dict create]
  set tie_fanout $settings(spare_tie_fanout)
  foreach gate $gates {
    lassign $gate clock number x y
    dict for {port reset} $domains {
      if {$port eq $clock} {
        set clock_net [[$block findBTerm $port] getNet]
      }
    }
    set name spare_clock_gate_${clock}$number
    set inst [odb::dbInst_create $block [$db findMaster $settings(spare_clock_gate)] $name]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    spare_connect $inst CLK $clock_net
    set output [odb::dbNet_create $block ${name}_clock]
    spare_connect $inst GCLK $output
    spare_ties ${name} [list [$inst findITerm GATE]] $tie_fanout [expr {$x + 8.0}] $y
    dict set gate_nets $clock:$number $output
  }

  # Make the groups
  foreach group $groups {
    set entries [lassign $group index x y]
    set prefix [format "spare_g%02d" $index]
    set inputs {}
    set group_cells {}
    set held {}

    # Flops of each clock, reset by the clock's own reset
    foreach entry $entries {
      lassign [split $entry :] clock number
      set reset_net [$block findNet [dict get $domains $clock]]
      if {$reset_net eq "NULL"} {
        error "spares: no reset net [dict get $domains $clock] for $clock"
      }
      for {set flop 0} {$flop < $settings(spare_flops)} {incr flop} {
        set inst [odb::dbInst_create $block [$db findMaster $settings(spare_flop)] ${prefix}_${clock}_flop$flop]
        spare_connect $inst CLK [dict get $gate_nets $clock:$number]
        spare_connect $inst RESET_B $reset_net
        lappend inputs [$inst findITerm D]
        lappend group_cells $inst
      }
    }

    # Logic, delay, buffer and diodes, every input tied low and held
    foreach {master total} $settings(spare_mix) {
      regsub {^sg13g2_} $master {} short
      regsub {_[0-9]+$} $short {} short
      for {set number 0} {$number < $total} {incr number} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${short}_$number]
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            lappend inputs $pin
          }
        }
        lappend group_cells $inst
        lappend held $inst
      }
    }
    set ties [spare_ties $prefix $inputs $tie_fanout $x $y]
    foreach inst [concat $held $ties] {
      $inst setDoNotTouch 1
    }

    # Keep a tie-high for an ECO that turns on a clock gate or a set input
    set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi0]
    $high setDoNotTouch 1
    lappend group_cells {*}$ties $high

    # Stand the group in a block of rows at its site, for the legalizer to settle
    set x_cursor $x
    set y_cursor $y
    foreach inst $group_cells {
      set width [expr {[[$inst getMaster] getWidth] / $units}]
      if {$x_cursor + $width > $x + $settings(spare_block_width)} {
        set x_cursor $x
        set y_cursor [expr {$y_cursor + 3.78}]
      }
      $inst setLocation [expr {round($x_cursor * $units)}] [expr {round($y_cursor * $units)}]
      $inst setPlacementStatus PLACED
      set x_cursor [expr {$x_cursor + $width}]
    }
  }

  # Count them
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
      incr count
    }
  }
  progress [format "spares: %d groups, %d clock gates, %d cells, %.0f um2" [llength $groups] [llength $gates] \
    $count $area]
}
