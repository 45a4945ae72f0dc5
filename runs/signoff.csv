name,figure,value
bxid,bench_fit_interval_cycles,8
bxid,bench_latency_cycles,83
bxid,bench_pass_interval_cycles,4.02
bxid,bench_refit_fraction,0.353
bxid,bench_refits_per_candidate,1
bxid,bench_workload_fit_interval_cycles,5.62
bxid,cell_area_um2,448792
bxid,core_area_um2,1.16085e+07
bxid,die_area_um2,1.2174e+07
bxid,excepted_endpoints,1550
bxid,exceptions,9
bxid,hold_slack_ns,0.141319
bxid,max_delays_ns,13
bxid,period_ns,7.518
bxid,power_mw,199.828
bxid,setup_slack_ns,0.320251
bxid,synth_cells,15320
bxid,timed_endpoints,17390
bxid,wire_length_um,3.24818e+06
bxid_slice,bench_fit_interval_cycles,8
bxid_slice,bench_latency_cycles,83
bxid_slice,bench_pass_interval_cycles,4.02
bxid_slice,bench_refit_fraction,0.353
bxid_slice,bench_refits_per_candidate,1
bxid_slice,bench_workload_fit_interval_cycles,5.62
bxid_slice,cell_area_um2,1.48259e+06
bxid_slice,core_area_um2,2.43491e+06
bxid_slice,die_area_um2,2.50233e+06
bxid_slice,excepted_endpoints,0
bxid_slice,exceptions,4
bxid_slice,hold_slack_ns,0.069278
bxid_slice,period_ns,7.518
bxid_slice,power_mw,43.0315
bxid_slice,setup_slack_ns,0.35132
bxid_slice,synth_cells,71599
bxid_slice,timed_endpoints,50374
bxid_slice,wire_length_um,4.2566e+06
