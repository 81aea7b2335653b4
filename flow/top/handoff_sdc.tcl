# Plain constraints of the top for the hand-off

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/views.tcl
set_thread_count 4

# Read the routed top at the slow and the fast corner
# With both corners loaded, at_mean_arrival picks the register nearest the mean clock arrival at both, so
# one reference pin serves every corner of the hand-off.
set handoff $::env(HANDOFF_DIR)
set scenes [read_top_corners $top(repair_corners)]
read_db $build/final.odb
foreach scene $scenes {
  read_spef -corner $scene $build/parasitics/$scene.spef
}
set ::clock_tree_built 1
set origin "$build/final.odb with [join [lmap scene $scenes {file tail $build/parasitics/$scene.spef}] { and }]"
progress "handoff constraints: $origin"

# Write the SDC text of a query
# A query is kept as a word without spaces, so that lists of queries survive lappend and expansion. A list
# of queries of one kind is written as one query.
proc query {command args} {
  if {$command in {get_ports get_pins get_clocks}} {
    foreach word $args {
      if {[string match -* $word]} {
        error "$command $word: only plain name patterns are written"
      }
    }
  }
  return "\x01$command\x02[join [concat {*}$args] \x03]"
}

proc names_text {names} {
  foreach name $names {
    if {[regexp {[\s{}"\\]} $name]} {
      error "the name '$name' cannot be written between braces"
    }
  }
  if {[llength $names] == 1 && [regexp {^[\w.]+$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  return "{[join $names { }]}"
}

proc ordered {names} {
  set kept {}
  foreach name $names {
    if {$name ni $kept} {
      lappend kept $name
    }
  }
  return $kept
}

proc word_text {word} {
  if {![catch {llength $word} count] && $count > 0 && [string index [lindex $word 0] 0] eq "\x01"} {
    set commands {}
    set names {}
    foreach item $word {
      if {![regexp {^\x01(\w+)\x02(.*)$} $item -> command text]} {
        error "a query stands in one list with other words: $word"
      }
      lappend commands $command
      lappend names {*}[split $text \x03]
    }
    set commands [lsort -unique $commands]
    if {[llength $commands] != 1} {
      error "queries of several kinds in one list: [join $commands {, }]"
    }
    set command [lindex $commands 0]
    if {$command in {get_ports get_pins get_clocks}} {
      return "\[$command [names_text [ordered $names]]\]"
    }
    if {$count != 1} {
      error "$count queries $command in one list"
    }
    return "\[[string trim "$command [join $names { }]"]\]"
  }
  if {[regexp {^[-\w.]+$} $word]} {
    return $word
  }
  return [names_text [list $word]]
}

# Keep one constraint of the project's file in each flavour
# The plain flavour is the hand-off SDC. The model flavour is what the timing models are written from and
# checked against: without derates and driving cells, which the chip applies once itself, and with the
# resets as the models give them.
proc record {command args} {
  global flavour mode output
  set line [join [concat [list $command] [lmap word $args {word_text $word}]] " "]
  if {$flavour eq "model"} {
    if {$command in {set_driving_cell set_timing_derate}} {
      return
    }

    # Leave out the bounds that start at registers
    # They cover paths between registers only, and write_timing_model drops the clock-to-output of every
    # output of the bound's capturing clock once such a bound is read.
    if {[regexp {^set_(max_delay|false_path) .*-from \[all_registers } $line]} {
      return
    }

    # Release rst_n through the synchronizer in functional mode, and time it at every flop in shift mode
    # In functional mode rst_n is asynchronous and the synchronizer takes its release, so the model has no arc
    # for it. With test_mode high it reaches every compute flop, so its recovery and removal on clk are given,
    # which the bound of the project's file and its hold exception would leave out.
    if {[regexp {^set_(max_delay|false_path) .*-from \[get_ports rst_n\]$} $line]} {
      if {[string match set_max_delay* $line]} {
        lappend output [expr {$mode eq "func" ? "set_false_path -from \[get_ports rst_n\]" :
          "set_input_delay -clock clk 0.0 \[get_ports rst_n\]"}]
      }
      return
    }
  }
  lappend output $line
}

# Resolve the reference pin of a clock's port budgets
# The model flavour counts every budget from the clock at the port, since a model has no registers.
proc reference {clock} {
  global flavour output origin scenes
  if {$flavour eq "model"} {
    return [list -clock $clock]
  }
  set words [at_mean_arrival $clock]
  if {[lsearch $words -reference_pin] < 0} {
    error "at_mean_arrival $clock gave no reference pin: $words"
  }
  set pin [get_full_name [lindex $words end]]
  set offsets {}
  foreach scene $scenes {
    with_output_to_variable arrival {report_arrival -scene $scene -digits 4 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late]} {
      error "no arrival of $clock at $pin in $scene"
    }
    set mean [mean_clock_arrival $clock $scene]
    lappend offsets [format "%s mean %.3f ns, pin %+.1f ps" $scene $mean [expr {(($early + $late) / 2 - $mean) * 1000}]]
  }
  progress "handoff constraints: $clock counts from $pin ([join $offsets {; }])"
  lappend output "# $clock budgets count from $pin, the register nearest the mean $clock arrival\
    (at_mean_arrival on $origin)"
  return [list -clock $clock -reference_pin [query get_pins $pin]]
}

# Translate the project's file of one mode in one flavour
# Each command runs in an interpreter of its own, in which the constraint commands write themselves out and
# the queries stay text. Variables, loops and conditions are thereby resolved, comments are kept, and any
# other command stops the translation.
proc translate {source} {
  global output flavour
  set output {}
  set recorder [interp create -safe]
  $recorder eval {set ::clock_tree_built 1}
  foreach command {get_ports get_pins get_clocks all_clocks all_inputs all_outputs all_registers} {
    $recorder alias $command query $command
  }
  foreach command {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
                   set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_false_path} {
    $recorder alias $command record $command
  }
  $recorder alias at_mean_arrival reference
  $recorder alias source skip_helper
  set handle [open $source]
  set lines [lrange [split [read $handle] "\n"] 1 end]
  close $handle
  set chunk ""
  foreach line $lines {
    append chunk $line "\n"
    if {![info complete $chunk]} {
      continue
    }
    set text [string trim $chunk]
    if {$text eq "" || [string index $text 0] eq "#"} {
      if {$flavour eq "plain"} {
        lappend output $text
      }
    } else {
      $recorder eval $chunk
    }
    set chunk ""
  }
  interp delete $recorder
  if {[string trim $chunk] ne ""} {
    error "$source ends inside a command"
  }
  return [regsub -all {\n{3,}} [string trim [join $output "\n"]] "\n\n"]
}

proc skip_helper {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "the constraints source $file, which the hand-off cannot carry"
  }
}

proc write_text {file text} {
  set handle [open $file w]
  puts $handle $text
  close $handle
}

# Write both flavours of each mode
set titles {func "functional mode" shift "scan shift mode"}
foreach mode {func shift} {
  set source constraints/tarpon_sf.$mode.sdc
  read_sdc $source
  progress "handoff constraints: read $source"

  set flavour plain
  set file $handoff/tarpon_sf.$mode.sdc
  write_text $file "# Tarpon-SF top, [dict get $titles $mode], plain constraints of the routed block
# Generated by make handoff (flow/top/handoff_sdc.tcl) from $source. Do not edit.

[translate $source]"
  progress "handoff constraints: wrote $file"

  set flavour model
  set file $handoff/logs/tarpon_sf.model_$mode.sdc
  write_text $file "# Tarpon-SF top, [dict get $titles $mode], constraints of the timing models
# Generated by make handoff (flow/top/handoff_sdc.tcl) from $source. Do not edit.

[translate $source]"
  progress "handoff constraints: wrote $file"
}
