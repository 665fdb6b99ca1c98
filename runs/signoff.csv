name,figure,value
upr_slice,bench_cpl_per_kcycle,1000
upr_slice,bench_cycles,8470
upr_slice,bench_latency_max_cycles,9
upr_slice,bench_req_per_kcycle,1000
upr_slice,cell_area_um2,4056.52
upr_slice,core_area_um2,9237.89
upr_slice,die_area_um2,10087
upr_slice,excepted_endpoints,0
upr_slice,exceptions,3
upr_slice,hold_slack_ns,0.008186
upr_slice,period_ns,0.943
upr_slice,power_mw,58.3012
upr_slice,setup_slack_ns,0.034117
upr_slice,synth_cells,24431
upr_slice,timed_endpoints,23106
upr_slice,wire_length_um,216240
upr_top,bench_cpl_per_kcycle,1000
upr_top,bench_cycles,8470
upr_top,bench_latency_max_cycles,9
upr_top,bench_req_per_kcycle,1000
upr_top,cell_area_um2,2976.57
upr_top,core_area_um2,109100
upr_top,die_area_um2,112618
upr_top,excepted_endpoints,52
upr_top,exceptions,14
upr_top,hold_slack_ns,0.013773
upr_top,max_delays_ns,12.829
upr_top,period_ns,0.943
upr_top,power_mw,364.012
upr_top,setup_slack_ns,0.034396
upr_top,synth_cells,9186
upr_top,timed_endpoints,15636
upr_top,wire_length_um,850692
