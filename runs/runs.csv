run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_slice,synthesis,0.004,,,,,1203749
synth_slice_lanes2,synthesis,0.02,,,,,1220189
synth_slice_lanes3,synthesis,0.03,,,,,1468878
slice_place_1,global placement,-0.176,-0.400,,,,1359663
slice_place_1,detailed placement,-1.569,-5.981,,,,1366333
