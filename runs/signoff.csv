name,figure,value
ipe_slice,bench_latency_cycles,55
ipe_slice,bench_lookups_per_kcycle,1000
ipe_slice,bench_search_step_cycles,4
ipe_slice,cell_area_um2,7622.06
ipe_slice,core_area_um2,28648.3
ipe_slice,die_area_um2,29157.3
ipe_slice,excepted_endpoints,0
ipe_slice,exceptions,2
ipe_slice,hold_slack_ns,0.010601
ipe_slice,period_ns,0.714
ipe_slice,power_mw,64.4866
ipe_slice,setup_slack_ns,0.024017
ipe_slice,synth_cells,40624
ipe_slice,timed_endpoints,39294
ipe_slice,wire_length_um,448410
ipe_top,bench_latency_cycles,55
ipe_top,bench_lookups_per_kcycle,1000
ipe_top,bench_search_step_cycles,4
ipe_top,cell_area_um2,7850.43
ipe_top,core_area_um2,187810
ipe_top,die_area_um2,187810
ipe_top,excepted_endpoints,128
ipe_top,exceptions,10
ipe_top,hold_slack_ns,0.001693
ipe_top,max_delays_ns,0.714
ipe_top,period_ns,0.714
ipe_top,power_mw,290.027
ipe_top,setup_slack_ns,0.00062
ipe_top,synth_cells,29703
ipe_top,timed_endpoints,34724
ipe_top,top_cells_power_mw,22.8309
ipe_top,wire_length_um,923459
ipe_top_eco2,bench_latency_cycles,55
ipe_top_eco2,bench_lookups_per_kcycle,1000
ipe_top_eco2,bench_search_step_cycles,4
ipe_top_eco2,cell_area_um2,6577.96
ipe_top_eco2,core_area_um2,187810
ipe_top_eco2,die_area_um2,187810
ipe_top_eco2,excepted_endpoints,124
ipe_top_eco2,exceptions,10
ipe_top_eco2,hold_slack_ns,0.004726
ipe_top_eco2,max_delays_ns,0.714
ipe_top_eco2,period_ns,0.714
ipe_top_eco2,power_mw,466.617
ipe_top_eco2,setup_slack_ns,0.007656
ipe_top_eco2,synth_cells,29868
ipe_top_eco2,timed_endpoints,34620
ipe_top_eco2,wire_length_um,872876
