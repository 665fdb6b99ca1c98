name,figure,value
upr_slice,bench_cpl_per_kcycle,1000
upr_slice,bench_cycles,8314
upr_slice,bench_latency_max_cycles,9
upr_slice,bench_req_per_kcycle,1000
upr_slice,cell_area_um2,3989.34
upr_slice,core_area_um2,9237.89
upr_slice,die_area_um2,10087
upr_slice,excepted_endpoints,0
upr_slice,exceptions,2
upr_slice,hold_slack_ns,-0.002855
upr_slice,period_ns,0.943
upr_slice,power_mw,58.1355
upr_slice,setup_slack_ns,0.000118
upr_slice,synth_cells,24406
upr_slice,timed_endpoints,23074
upr_slice,wire_length_um,212505
