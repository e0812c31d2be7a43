name,figure,value
mte,bench_transform_cycles,332
mte,bench_wake_offsets,64
mte,bench_wake_search_cycles,42909
mte,cell_area_um2,793510
mte,core_area_um2,2.69335e+06
mte,die_area_um2,2.76442e+06
mte,excepted_endpoints,78
mte,exceptions,15
mte,hold_slack_ns,0.159616
mte,max_delays_ns,8.68
mte,period_ns,8.6806
mte,power_mw,19.2848
mte,setup_slack_ns,1.03775
mte,synth_cells,38998
mte,timed_endpoints,42558
mte,wire_length_um,2.90887e+06
