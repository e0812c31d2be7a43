name,figure,value
mte,bench_transform_cycles,332
mte,bench_wake_offsets,64
mte,bench_wake_search_cycles,42949
mte,cell_area_um2,932651
mte,core_area_um2,2.69335e+06
mte,die_area_um2,2.76442e+06
mte,excepted_endpoints,78
mte,exceptions,15
mte,hold_slack_ns,0.169149
mte,max_delays_ns,8.68
mte,period_ns,8.6806
mte,power_mw,18.1754
mte,setup_slack_ns,0.901327
mte,synth_cells,42910
mte,timed_endpoints,48608
mte,wire_length_um,3.24678e+06
mte_eco1,bench_transform_cycles,332
mte_eco1,bench_wake_offsets,64
mte_eco1,bench_wake_search_cycles,42909
mte_eco1,cell_area_um2,829054
mte_eco1,core_area_um2,2.69335e+06
mte_eco1,die_area_um2,2.76442e+06
mte_eco1,excepted_endpoints,78
mte_eco1,exceptions,15
mte_eco1,hold_slack_ns,0.156351
mte_eco1,max_delays_ns,8.68
mte_eco1,period_ns,8.6806
mte_eco1,power_mw,19.2534
mte_eco1,setup_slack_ns,1.20846
mte_eco1,synth_cells,38890
mte_eco1,timed_endpoints,43463
mte_eco1,wire_length_um,2.98047e+06
mte_wide,bench_transform_cycles,332
mte_wide,bench_wake_offsets,64
mte_wide,bench_wake_search_cycles,42949
mte_wide,cell_area_um2,940623
mte_wide,core_area_um2,2.32599e+06
mte_wide,die_area_um2,2.39265e+06
mte_wide,die_aspect,1.25007
mte_wide,excepted_endpoints,78
mte_wide,exceptions,15
mte_wide,hold_slack_ns,0.168377
mte_wide,max_delays_ns,8.68
mte_wide,period_ns,8.6806
mte_wide,power_mw,17.9639
mte_wide,setup_slack_ns,0.878267
mte_wide,synth_cells,42910
mte_wide,timed_endpoints,48769
mte_wide,wire_length_um,3.10952e+06
