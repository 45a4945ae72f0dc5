run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_slice,synthesis,0.004,,,,,1203749
synth_slice_lanes2,synthesis,0.02,,,,,1220189
synth_slice_lanes3,synthesis,0.03,,,,,1468878
synth_top,synthesis,0.035,,,,,277383
slice_place_1,global placement,-0.176,-0.400,,,,1359663
slice_place_1,detailed placement,-1.569,-5.981,,,,1366333
slice_place_2,global placement,-0.176,-0.400,,,,1359663
slice_place_2,detailed placement,0.306,0.000,,,,1363382
top_place_1,global placement,0.278,0.000,,,,10359643
top_place_1,detailed placement,0.960,0.000,,,,10358894
bench_1,RTL simulation,,,,,,
bench_2,RTL simulation,,,,,,
top_route_trial,global route,,,,7132,,
bench_3,RTL simulation,,,,,,
