# Masters of the clock tree cells

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set handle [open $::env(MASTERS_OUT) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set gates 0
  set cells 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {continue}
    if {[[$pin getInst] findITerm GCLK] ne "NULL"} {incr gates}
    incr cells
  }
  puts $handle "[$inst getName] $master $gates $cells"
}
close $handle
