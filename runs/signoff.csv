name,figure,value
mte,bench_transform_cycles,332
mte,bench_wake_offsets,64
mte,bench_wake_search_cycles,42909
mte,cell_area_um2,803137
mte,core_area_um2,2.69335e+06
mte,die_area_um2,2.76442e+06
mte,excepted_endpoints,78
mte,exceptions,15
mte,hold_slack_ns,0.158222
mte,max_delays_ns,8.68
mte,period_ns,8.6806
mte,power_mw,19.4588
mte,setup_slack_ns,1.11806
mte,synth_cells,38998
mte,timed_endpoints,42558
mte,wire_length_um,2.92503e+06
