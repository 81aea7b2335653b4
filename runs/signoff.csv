name,figure,value
tarpon_sf,bench_candidates_per_cycle,4
tarpon_sf,bench_cycles,7379
tarpon_sf,cell_area_um2,618360
tarpon_sf,core_area_um2,5.2595e+06
tarpon_sf,die_area_um2,5.29966e+06
tarpon_sf,excepted_endpoints,11196
tarpon_sf,exceptions,15
tarpon_sf,hold_slack_ns,0.091266
tarpon_sf,max_delays_ns,8.3
tarpon_sf,period_ns,8.3167
tarpon_sf,power_mw,74.8148
tarpon_sf,power_window_share,0.999866
tarpon_sf,setup_slack_ns,0.794508
tarpon_sf,synth_cells,18468
tarpon_sf,timed_endpoints,42147
tarpon_sf,wire_length_um,3.01502e+06
tarpon_tile,bench_candidates_per_cycle,4
tarpon_tile,bench_cycles,7379
tarpon_tile,cell_area_um2,243948
tarpon_tile,core_area_um2,381024
tarpon_tile,die_area_um2,397136
tarpon_tile,excepted_endpoints,0
tarpon_tile,exceptions,0
tarpon_tile,hold_slack_ns,0.06417
tarpon_tile,period_ns,8.3167
tarpon_tile,power_mw,9.7848
tarpon_tile,power_window_share,0.999866
tarpon_tile,setup_slack_ns,0.978057
tarpon_tile,synth_cells,12590
tarpon_tile,timed_endpoints,15230
tarpon_tile,wire_length_um,500088
