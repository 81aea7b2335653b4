# Loads of named clock cells

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach name $::env(CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "-- loads: $name missing"
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / $units}]
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads "[[$pin getInst] getName]([[[$pin getInst] getMaster] getName])"
    }
  }
  puts "-- loads: $name [[$inst getMaster] getName] drives [llength $loads] on [$net getName], [format %.1f $length] um: $loads"
}
