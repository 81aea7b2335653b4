# Metal fill

# Add the fill rectangles that flow/common/fill.py wrote as fill shapes of the database
proc read_fill {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set handle [open $file]
  set count 0
  array set layers {}
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    lassign $line name x1 y1 x2 y2
    if {![info exists layers($name)]} {
      set layers($name) [$tech findLayer $name]
      if {$layers($name) eq "NULL"} {
        error "fill: no layer $name"
      }
    }
    odb::dbFill_create $block 0 0 $layers($name) $x1 $y1 $x2 $y2
    incr count
  }
  close $handle
  progress "fill: added $count shapes from $file"
  return $count
}

# Compute the fill of a routed layout from its GDS
# The GDS holds the cells' own metal, which the database does not, so the fill keeps its space to all of it.
proc run_fill {gds top file arguments} {
  set python [expr {[info exists ::env(PYTHON_EXE)] && $::env(PYTHON_EXE) ne "" ? $::env(PYTHON_EXE) : "python3"}]
  exec $python flow/common/fill.py --gds $gds --top $top --out $file {*}$arguments >@ stdout 2>@ stderr
}
