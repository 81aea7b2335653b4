# Worst paths of a level

source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

set level $::env(PATHS_LEVEL)
set folder $::env(PATHS_DIR)

# Read a number from a file by a pattern, or stop
proc figure {file pattern} {
  if {![file exists $file]} {
    progress "worst paths: FAIL, $file is missing"
    exit 1
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp $pattern $text -> value]} {
    progress "worst paths: FAIL, no figure matching '$pattern' in $file"
    exit 1
  }
  return $value
}

# Join the sessions of a level into its table
# Every session leaves a heading and three rows. A session that left none stops the table.
if {[info exists ::env(PATHS_JOIN)]} {
  set columns {start end check launch capture stages cell wire external slack "limited by"}
  set lines [list "Worst paths of $level (times in ns)" ""]
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set file $folder/${level}_${mode}_$corner.tsv
      if {![file exists $file]} {
        progress "worst paths: FAIL, $file is missing"
        exit 1
      }
      set handle [open $file]
      set rows [split [string trim [read $handle]] "\n"]
      close $handle
      set heading [lindex $rows 0]
      set rows [lmap row [lrange $rows 1 end] {split $row "\t"}]
      if {[llength $rows] != 3} {
        progress "worst paths: FAIL, $file holds [llength $rows] paths, not 3"
        exit 1
      }
      set widths [lmap column $columns {string length $column}]
      foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
      }
      lappend lines $heading ""
      foreach row [list $columns {*}$rows] {
        set text ""
        foreach cell $row width $widths {
          append text [format "%-*s  " $width $cell]
        }
        lappend lines "  [string trimright $text]"
      }
      lappend lines ""
    }
  }
  set handle [open $folder/$level.txt w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  progress "worst paths: $level table in $folder/$level.txt"
  exit 0
}

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
lassign [dict get $top(corners) $corner] cells memories
set scene $cells
set side [expr {$corner eq "slow" ? "max" : "min"}]
set word [expr {$side eq "max" ? "setup" : "hold"}]

# Read the corner's views
read_liberty $kit(platform)/lib/sg13g2_stdcell_$cells.lib
if {$level ne "tile"} {
  read_liberty $top(sram_views)/lib/$top(fifo_memory)_$memories.lib
  read_liberty $top(sram_views)/lib/$top(histogram_memory)_$memories.lib
}
if {$level eq "top"} {
  read_liberty $top(tile_views)/$top(tile)_$corner.lib
}

# Read the netlists
# The top alone takes the tile as its timing model, the flat top as logic.
if {$level ne "top"} {
  read_verilog $::env(PATHS_TILE_NETLIST)
}
if {$level ne "tile"} {
  read_verilog $::env(PATHS_TOP_NETLIST)
}
link_design [expr {$level eq "tile" ? $top(tile) : "tarpon_sf"}]
set ::clock_tree_built 1
set sdc constraints/[expr {$level eq "tile" ? $top(tile) : "tarpon_sf"}].$mode.sdc

# Read the parasitics and the constraints
# A level alone reads its parasitics ahead of the constraints, as sign-off does, because the port budgets
# take the mean clock arrival when the constraints are read. The flat top reads them in the order of the
# flat timing.
if {$level eq "flat"} {
  read_sdc $sdc
  read_spef $::env(PATHS_TOP_PARASITICS)/$scene.spef
  foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    read_spef -path $tile $::env(PATHS_TILE_PARASITICS)/$scene.spef
  }
} else {
  set parasitics [expr {$level eq "tile" ? $::env(PATHS_TILE_PARASITICS) : $::env(PATHS_TOP_PARASITICS)}]
  read_spef $parasitics/$scene.spef
  read_sdc $sdc
}
progress "worst paths: $level, $mode mode, $scene, $sdc"

# Check that every driver with a load has its parasitics
# Drivers of nets without a load have none in the extraction: the memories' unused read ports, the bus bits
# that the slave leaves unread, and the spare cells' outputs, which are on no net at all.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> count]} {
  progress "worst paths: FAIL, cannot read the parasitics' annotation"
  exit 1
}
set missing {}
set unloaded 0
foreach name [lrange $annotation 1 $count] {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
  if {[llength $driver] && [$driver net] eq "NULL"} {
    incr unloaded
  } elseif {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
if {[llength $missing]} {
  progress "worst paths: FAIL, [llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
  exit 1
}
progress "worst paths: parasitics on every loaded driver, $unloaded drivers without a load"

# Take the worst three ends of the side, one path each
set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
set ends [lrange [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
  -sort_by_slack] 0 2]
if {[llength $ends] < 3} {
  progress "worst paths: FAIL, [llength $ends] timed paths"
  exit 1
}
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 4

# Name the instance of a pin, or nothing for a port
proc instance_of {name} {
  if {[regexp {^(.*)/[^/]+$} $name -> instance]} {
    return $instance
  }
  return ""
}

# Tell whether a pin stands on a memory
proc on_memory {pin} {
  global top
  set instance [instance_of $pin]
  if {$instance eq ""} {
    return 0
  }
  expr {[get_property [get_cells $instance] ref_name] in [list $top(fifo_memory) $top(histogram_memory)]}
}

# Judge what limits a path from its ends and its delays
# The rules are tried in order. A memory at either end, a bound, a reset pin, a port and the tracker's
# registers name the limit. Otherwise wire above a third of the data path delay marks a long wire.
proc limit_of {path} {
  dict with path {
    set far [expr {$wire > ($cell + $wire) / 3.0}]
    set early [expr {$launch ne "" && $capture ne "" && $capture < $launch - 0.1}]
    if {[on_memory $start]} {
      return [expr {$far ? "SRAM read access, long wire" : "SRAM read access"}]
    }
    if {[on_memory $end] && $check eq "hold"} {
      return "hold at SRAM input"
    }
    if {[on_memory $end]} {
      set limit [expr {$stages > 4 ? "logic into SRAM input" : "SRAM input setup"}]
      return [expr {$early ? "$limit, SRAM clock early" : $limit}]
    }
    if {$check eq "recovery, max_delay"} {
      return [expr {$far ? "reset bound of one period, long wire" : "reset bound of one period"}]
    }
    if {[string match "*max_delay" $check]} {
      return "crossing bound of one period"
    }
    if {$check in {recovery removal}} {
      return [expr {$check eq "recovery" ? "reset tree" : "reset release at a near flop"}]
    }
    if {[instance_of $start] eq ""} {
      if {$check eq "hold"} {
        return "hold at a port register"
      }
      return [expr {$far ? "input budget, long wire" : "input budget"}]
    }
    if {[instance_of $end] eq ""} {
      return [expr {$far ? "output budget, long wire" : "output budget"}]
    }
    if {[string match *u_tracker.* $end] && $check eq "setup"} {
      return "tracker adder chain"
    }
    if {$check eq "hold"} {
      return "hold between registers"
    }
    return [expr {$far ? "long wire" : "logic depth"}]
  }
}

# Measure each path
# Clock arrivals are read from the full report of the path, counted from its clock edge. Each step of the
# data path counts as cell delay within an instance and as wire delay between two, and the step from a
# register's clock pin to its output is the first cell. A port's input or output delay counts as external,
# while the driving cell at an input port falls into the first wire.
set rows {}
foreach end $ends {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]

  set points [get_property $end points]
  set first [get_full_name [get_property [lindex $points 0] pin]]
  set endpoint [get_full_name [get_property $end endpoint]]
  set check [$end check_role]
  if {[$end is_path_delay]} {
    set check "$check, [expr {$side eq "max" ? "max_delay" : "min_delay"}]"
  } elseif {[$end is_output_delay]} {
    set check $word
  }

  # Read the launch and capture clocks from the report
  set section launch
  set clock_open 0
  set launch ""
  set launch_time ""
  set capture ""
  set external 0.0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(-?[0-9.]+\s+)?(-?[0-9.]+)\s+([\^v]\s+)?(\S.*)$} $line -> delay time -> description]} {
      continue
    }
    set delay [string trim $delay]
    set description [string trim $description]
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
      set edge $time
      set clock_open 1
    } elseif {$description eq "data arrival time"} {
      if {$section eq "launch"} {
        set reported $time
      }
      set section capture
      set clock_open 0
    } elseif {$section eq "launch"} {
      if {$description eq "input external delay" || [string first "$first " $description] == 0} {
        set clock_open 0
      } elseif {$clock_open} {
        set launch [expr {$time - $edge}]
        set launch_time $time
      }
    } elseif {[regexp {^(clock uncertainty|clock reconvergence|library |output external|max_delay|min_delay|data required)} \
        $description]} {
      set clock_open 0
      if {$description eq "output external delay"} {
        set external [expr {abs($delay)}]
      }
    } elseif {$clock_open} {
      set capture [expr {$time - $edge}]
    }
  }

  # Sum the data path
  set start_arrival [get_property [lindex $points 0] arrival]
  set origin [expr {$launch_time eq "" ? 0.0 : $launch_time}]
  set cell 0.0
  set wire 0.0
  set stages 0
  set at_port [expr {[instance_of $first] eq "" || [instance_of $endpoint] eq ""}]
  if {[instance_of $first] eq ""} {
    set external [expr {$external + $start_arrival - $origin}]
  } else {
    set cell [expr {$start_arrival - $origin}]
    set stages 1
  }
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set step [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    set name [get_full_name [get_property $point pin]]
    if {[instance_of $name] eq [instance_of [get_full_name [get_property $previous pin]]]} {
      set cell [expr {$cell + $step}]
      incr stages
    } else {
      set wire [expr {$wire + $step}]
    }
    set previous $point
  }

  # Check the report against the path, so that a misread report stops the session
  set arrival [expr {[$end data_arrival_time] * 1e9}]
  if {![info exists reported] || abs($reported - $arrival) > 0.0005 || $cell < 0 || $wire < 0 || \
      ($launch eq "" && [get_property $end startpoint_clock] ni {"" NULL})} {
    progress [format "worst paths: FAIL, the report of %s -> %s does not read back (arrival %.4f ns)" $first \
      $endpoint $arrival]
    exit 1
  }
  unset reported

  set path [dict create start $first end $endpoint check $check stages $stages cell $cell wire $wire \
    launch $launch capture $capture]
  set slack [expr {[$end slack] * 1e9}]
  set row [list $first $endpoint $check]
  foreach time [list $launch $capture] {
    if {$time eq ""} {
      lappend row -
    } else {
      lappend row [format %.3f $time]
    }
  }
  lappend row $stages [format %.3f $cell] [format %.3f $wire]
  if {$at_port} {
    lappend row [format %.3f $external]
  } else {
    lappend row -
  }
  lappend row [format %+.3f $slack] [limit_of $path]
  lappend rows [join $row "\t"]
  progress [format "worst paths: %s %s %s -> %s, slack %+.3f ns" $mode $word $first $endpoint $slack]
}

# Compare the worst slack with sign-off's, and the flat top's with the flat timing
set name [expr {$level eq "tile" ? $top(tile) : $::env(PATHS_TOP_NAME)}]
set signoff [figure $::env(PATHS_SIGNOFF)/$name/report.json "\"${word}_slack_${mode}_${scene}_ns\": (-?\[0-9.e-\]+)"]
set heading [format "%s mode, %s at %s: worst %+.4f ns, sign-off %+.4f ns, difference %.4f ns" $mode $word \
  $scene $worst $signoff [expr {abs($worst - $signoff)}]]
if {$level eq "flat"} {
  set pattern [expr {$side eq "max" ? "$mode $scene: WNS (\\S+) ns" : "$mode $scene: .*worst hold (\\S+) ns"}]
  set flat [figure $::env(PATHS_FLAT_REPORTS)/flat_${mode}_$corner.rpt $pattern]
  append heading [format ", flat timing %+.3f ns" $flat]
}
progress "worst paths: $heading"

set handle [open $folder/${level}_${mode}_$corner.tsv w]
puts $handle $heading
puts $handle [join $rows "\n"]
close $handle
