name,figure,value
tarpon_tile,bench_candidates_per_cycle,4
tarpon_tile,bench_cycles,7377
tarpon_tile,cell_area_um2,235660
tarpon_tile,core_area_um2,381024
tarpon_tile,die_area_um2,397136
tarpon_tile,excepted_endpoints,0
tarpon_tile,exceptions,1
tarpon_tile,hold_slack_ns,0.068478
tarpon_tile,period_ns,8.3167
tarpon_tile,power_mw,10.2993
tarpon_tile,setup_slack_ns,1.10781
tarpon_tile,synth_cells,12519
tarpon_tile,timed_endpoints,13330
tarpon_tile,wire_length_um,486739
