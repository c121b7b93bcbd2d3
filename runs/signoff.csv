name,figure,value
ipe_slice,bench_latency_cycles,55
ipe_slice,bench_lookups_per_kcycle,1000
ipe_slice,bench_search_step_cycles,4
ipe_slice,cell_area_um2,7361.05
ipe_slice,core_area_um2,28413.2
ipe_slice,die_area_um2,28919.7
ipe_slice,excepted_endpoints,0
ipe_slice,exceptions,2
ipe_slice,hold_slack_ns,0.010653
ipe_slice,period_ns,0.714
ipe_slice,power_mw,102.837
ipe_slice,setup_slack_ns,0.021588
ipe_slice,synth_cells,40718
ipe_slice,timed_endpoints,38760
ipe_slice,wire_length_um,442759
ipe_top,bench_latency_cycles,55
ipe_top,bench_lookups_per_kcycle,1000
ipe_top,bench_search_step_cycles,4
ipe_top,cell_area_um2,6300.85
ipe_top,core_area_um2,187810
ipe_top,die_area_um2,187810
ipe_top,excepted_endpoints,124
ipe_top,exceptions,10
ipe_top,hold_slack_ns,0.003761
ipe_top,max_delays_ns,0.714
ipe_top,period_ns,0.714
ipe_top,power_mw,464.345
ipe_top,setup_slack_ns,0.018766
ipe_top,synth_cells,30143
ipe_top,timed_endpoints,34510
ipe_top,wire_length_um,848272
ipe_top_eco1,bench_latency_cycles,55
ipe_top_eco1,bench_lookups_per_kcycle,1000
ipe_top_eco1,bench_search_step_cycles,4
ipe_top_eco1,cell_area_um2,6326.8
ipe_top_eco1,core_area_um2,187810
ipe_top_eco1,die_area_um2,187810
ipe_top_eco1,excepted_endpoints,124
ipe_top_eco1,exceptions,10
ipe_top_eco1,hold_slack_ns,0.003771
ipe_top_eco1,max_delays_ns,0.714
ipe_top_eco1,period_ns,0.714
ipe_top_eco1,power_mw,464.354
ipe_top_eco1,setup_slack_ns,0.018759
ipe_top_eco1,synth_cells,29814
ipe_top_eco1,timed_endpoints,34510
ipe_top_eco1,wire_length_um,851091
