# After placement

# List the failing paths by register
report_failing_paths -format tsv -file $::reports/place.failing.tsv

# Route a copy to find crowded places
set routable [check_routability -allow_congestion -report_file $::reports/place.congestion.rpt]
puts "-- place: [expr {$routable ? {routes clean} : {crowded, see place.congestion.rpt}}] by a trial global route"
