# Take spare cells out of a placed top

read_db $::env(PLACE_DB)
set block [ord::get_db_block]
set pattern $::env(SPARE_PATTERN)

# Remove the matching cells
set removed 0
set held {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]]} {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held [$net getName]
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}

# Hold again the nets that keep pins
set rehold 0
foreach name [lsort -unique $held] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
    $net setDoNotTouch 1
    incr rehold
  }
}
puts "-- unspare: $rehold held nets held again"

# Remove the nets left with no pin
set nets 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets
  }
}
puts "-- unspare: removed $removed cells and $nets nets matching $pattern"
write_db $::env(PLACE_DB)
write_def [file rootname $::env(PLACE_DB)].def
