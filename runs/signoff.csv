name,figure,value
upr_slice,bench_cpl_per_kcycle,1000
upr_slice,bench_cycles,8470
upr_slice,bench_latency_max_cycles,9
upr_slice,bench_req_per_kcycle,1000
upr_slice,cell_area_um2,4201.18
upr_slice,core_area_um2,9237.89
upr_slice,die_area_um2,10087
upr_slice,excepted_endpoints,0
upr_slice,exceptions,3
upr_slice,hold_slack_ns,0.00893
upr_slice,period_ns,0.943
upr_slice,power_mw,58.8512
upr_slice,setup_slack_ns,0.033673
upr_slice,synth_cells,25442
upr_slice,timed_endpoints,23380
upr_slice,wire_length_um,219007
upr_slice_1100,bench_cpl_per_kcycle,1000
upr_slice_1100,bench_cycles,8478
upr_slice_1100,bench_latency_max_cycles,9
upr_slice_1100,bench_req_per_kcycle,1000
upr_slice_1100,cell_area_um2,4201.18
upr_slice_1100,core_area_um2,9237.89
upr_slice_1100,die_area_um2,10087
upr_slice_1100,excepted_endpoints,0
upr_slice_1100,exceptions,3
upr_slice_1100,hold_slack_ns,0.00893
upr_slice_1100,period_ns,0.909
upr_slice_1100,power_mw,61.1707
upr_slice_1100,setup_slack_ns,0.033673
upr_slice_1100,synth_cells,25442
upr_slice_1100,timed_endpoints,23380
upr_slice_1100,wire_length_um,219007
upr_top,bench_cpl_per_kcycle,1000
upr_top,bench_cycles,8470
upr_top,bench_latency_max_cycles,9
upr_top,bench_req_per_kcycle,1000
upr_top,cell_area_um2,3285.54
upr_top,core_area_um2,109100
upr_top,die_area_um2,112618
upr_top,excepted_endpoints,52
upr_top,exceptions,14
upr_top,hold_slack_ns,0.01121
upr_top,max_delays_ns,12.829
upr_top,period_ns,0.943
upr_top,power_mw,368.308
upr_top,setup_slack_ns,0.066995
upr_top,synth_cells,11421
upr_top,timed_endpoints,16172
upr_top,wire_length_um,881415
upr_top_1100,bench_cpl_per_kcycle,1000
upr_top_1100,bench_cycles,8478
upr_top_1100,bench_latency_max_cycles,9
upr_top_1100,bench_req_per_kcycle,1000
upr_top_1100,cell_area_um2,3285.54
upr_top_1100,core_area_um2,109100
upr_top_1100,die_area_um2,112618
upr_top_1100,excepted_endpoints,52
upr_top_1100,exceptions,14
upr_top_1100,hold_slack_ns,0.01121
upr_top_1100,max_delays_ns,12.727
upr_top_1100,period_ns,0.909
upr_top_1100,power_mw,382.783
upr_top_1100,setup_slack_ns,0.032995
upr_top_1100,synth_cells,11421
upr_top_1100,timed_endpoints,16172
upr_top_1100,wire_length_um,881415
