name,figure,value
prd,bench_latency_cycles,16
prd,bench_occasion_gap_cycles,32
prd,bench_rep_cycles,2016
prd,bench_track_cycles,24
prd,cell_area_um2,17663
prd,core_area_um2,56224.1
prd,die_area_um2,58420.5
prd,excepted_endpoints,1066
prd,exceptions,16
prd,hold_slack_ns,0.008083
prd,max_delays_ns,1
prd,period_ns,1
prd,power_mw,89.7116
prd,setup_slack_ns,0.016171
prd,synth_cells,123499
prd,timed_endpoints,51563
prd,wire_length_um,776077
