name,figure,value
bxid,bench_fit_interval_cycles,5.69
bxid,bench_latency_cycles,88
bxid,bench_pass_interval_cycles,3.98
bxid,bench_refit_fraction,0.3
bxid,cell_area_um2,461217
bxid,core_area_um2,1.16085e+07
bxid,die_area_um2,1.2174e+07
bxid,excepted_endpoints,1052
bxid,exceptions,9
bxid,hold_slack_ns,0.121949
bxid,max_delays_ns,13
bxid,period_ns,7.518
bxid,power_mw,180.947
bxid,setup_slack_ns,0.328956
bxid,synth_cells,15260
bxid,timed_endpoints,17266
bxid,wire_length_um,3.19731e+06
bxid_slice,bench_fit_interval_cycles,5.69
bxid_slice,bench_latency_cycles,88
bxid_slice,bench_pass_interval_cycles,3.98
bxid_slice,bench_refit_fraction,0.3
bxid_slice,cell_area_um2,1.2215e+06
bxid_slice,core_area_um2,2.43491e+06
bxid_slice,die_area_um2,2.50233e+06
bxid_slice,excepted_endpoints,0
bxid_slice,exceptions,4
bxid_slice,hold_slack_ns,0.094573
bxid_slice,period_ns,7.518
bxid_slice,power_mw,38.2491
bxid_slice,setup_slack_ns,0.076207
bxid_slice,synth_cells,62467
bxid_slice,timed_endpoints,39314
bxid_slice,wire_length_um,3.8384e+06
