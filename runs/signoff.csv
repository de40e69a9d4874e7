name,figure,value
cre_slice,bench_first_result_latency_cycles,12
cre_slice,bench_in_flits_per_kcycle,1000
cre_slice,bench_out_flits_per_kcycle,1000
cre_slice,cell_area_um2,2296.06
cre_slice,core_area_um2,7074.92
cre_slice,die_area_um2,7446.3
cre_slice,excepted_endpoints,0
cre_slice,exceptions,2
cre_slice,hold_slack_ns,0.003462
cre_slice,period_ns,1
cre_slice,power_mw,60.5272
cre_slice,setup_slack_ns,0.017401
cre_slice,synth_cells,16097
cre_slice,timed_endpoints,8460
cre_slice,wire_length_um,94356.8
cre_top,bench_first_result_latency_cycles,12
cre_top,bench_in_flits_per_kcycle,1000
cre_top,bench_out_flits_per_kcycle,1000
cre_top,cell_area_um2,7335.34
cre_top,core_area_um2,71884.9
cre_top,die_area_um2,73101
cre_top,excepted_endpoints,0
cre_top,exceptions,1
cre_top,hold_slack_ns,0.006198
cre_top,period_ns,1
cre_top,power_mw,291.482
cre_top,setup_slack_ns,0.01456
cre_top,synth_cells,31789
cre_top,timed_endpoints,43056
cre_top,wire_length_um,448587
