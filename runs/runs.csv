run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_slice,synthesis,0.01,,,,,1200995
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
slice_route_1,global route,-1.675,,-1.948,38,,
slice_route_2,global route,0.247,0.000,0.047,20,,1173752
slice_route_2,detailed route,,,,,0,1173752
slice_route_2,extraction,0.153,0.000,0.034,,0,1173752
slice_route_3,extraction,0.090,0.000,0.053,0,0,1173752
slice_route_4,global placement,-0.327,-1.368,,,,1105913
slice_route_4,detailed placement,0.345,0.000,,,,1116682
slice_route_4,clock tree,0.087,0.000,0.050,,,1171919
slice_route_4,global route,0.087,0.000,0.080,0,,1179280
slice_route_4,detailed route,,,,0,0,1179280
slice_route_4,extraction,0.046,0.000,0.056,0,0,1179280
top_route_1,global route,-0.878,,-1.800,109,,
top_route_2,global route,0.164,,0.052,0,,
top_route_2,detailed route,,,,,0,
top_route_2,finish,-1.287,-145.521,0.049,,0,
top_route_3,global route,0.727,,0.052,0,,10470942
top_route_3,detailed route,,,,,0,10470942
top_route_3,finish,-0.154,-1.374,-0.028,,0,10470942
top_route_4,global route,0.846,,0.101,0,,10465918
top_route_4,detailed route,,,,,0,10465918
top_route_4,finish,0.290,0.000,-0.047,,0,10465918
top_route_5,global route,0.815,,0.200,0,,
top_route_5,detailed route,,,,,0,
top_route_5,finish,0.319,0.000,0.074,,0,
top_route_6,global placement,-0.224,-1.889,,,,10367400
top_route_6,detailed placement,0.202,0.000,,,,10437158
top_route_6,clock tree,0.160,,-0.048,,,10447478
top_route_6,repair,0.506,0.000,0.050,,,10450577
top_route_6,global route,0.449,,0.199,0,,10487729
top_route_6,detailed route,,,,,0,10487729
top_route_6,finish,0.148,0.000,0.191,,0,10487729
top_route_6,GDS,,,,,,10487729
top_route_7,global placement,-0.224,-1.889,,,,10367400
top_route_7,detailed placement,0.202,0.000,,,,10437158
top_route_7,clock tree,0.145,,-0.057,,,10447473
top_route_7,repair,0.532,0.000,0.049,,,10441046
top_route_7,global route,0.734,,0.186,0,,10483705
top_route_7,detailed route,,,,,0,10483705
top_route_7,finish,0.534,0.000,0.099,,0,10483705
top_route_7,GDS,,,,,,10483705
top_route_8,global route,,,,0,,
top_route_9,global route,,,,9,,
top_route_10,global route,,,,14,,
top_route_11,global route,,,,19,,
top_route_12,global route,,,,8,,
top_route_13,global placement,-0.133,-0.611,,,,10368926
top_route_13,detailed placement,0.098,0.000,,,,10438849
top_route_13,clock tree,0.194,,-0.032,,,10449387
top_route_13,repair,0.574,0.000,0.050,,,10442440
top_route_13,global route,0.660,,0.187,0,,10481792
top_route_13,detailed route,,,,,0,10481792
top_route_13,finish,0.446,0.000,0.187,,0,10481792
top_route_13,GDS,,,,,,10481792
flat_timing,flat timing func,0.237,0.000,0.056,,,
flat_timing,flat timing shift,3.741,0.000,-0.066,,,
flat_timing,flat timing capture,3.741,0.000,-0.066,,,
signoff_bxid_slice,sign-off,0.171,0.000,0.054,0,0,1179280
top_route_15,global route,0.770,,0.124,0,,10484333
top_route_16,global placement,-0.133,-0.611,,,,10368926
top_route_16,detailed placement,0.098,0.000,,,,10439141
top_route_16,clock tree,0.263,,-0.072,,,10449084
top_route_16,repair,0.563,0.000,0.051,,,10441560
top_route_16,global route,0.770,,0.124,0,,10484333
top_route_16,detailed route,,,,,0,10484333
top_route_16,ECO,0.451,0.000,0.126,,0,10484342
top_route_16,finish,0.451,0.000,0.126,,0,10484342
top_route_16,GDS,,,,,,10484342
flat_timing_2,flat timing func,0.237,0.000,0.056,,,
flat_timing_2,flat timing shift,4.226,0.000,0.056,,,
flat_timing_2,flat timing capture,4.226,0.000,0.056,,,
signoff_bxid_slice_2,sign-off,0.171,0.000,0.054,0,0,1179280
signoff_bxid_2,sign-off,0.136,0.000,0.083,0,0,475037
signoff_bxid_3,sign-off,0.136,0.000,0.083,0,0,475037
top_drc_extra,DRC both rule sets,,,,,0,
make_signoff_1,make signoff,,,,,,
handoff_fail_1,hand-off (damaged slice LEF),,,,,,
handoff_1,hand-off,,,,,,
bench_4,RTL simulation,,,,,,
bench_4_fault,RTL simulation,,,,,,
bench_4_mutants,RTL simulation,,,,,,
reset_check_1,RTL simulation,,,,,,
reset_start_1,RTL simulation,,,,,,
reset_start_retime,RTL simulation,,,,,,
reset_start_enable,RTL simulation,,,,,,
envelope_1,RTL simulation,,,,,,
envelope_2,RTL simulation,,,,,,
envelope_3,RTL simulation,,,,,,
envelope_4,RTL simulation,,,,,,
envelope_5,RTL simulation,,,,,,
envelope_6,reference model,,,,,,
slice_route_5,global placement,-0.415,-0.747,,,,1102488
slice_route_5,detailed placement,0.393,0.000,,,,1112643
slice_route_5,clock tree,0.103,0.000,0.050,,,1171068
slice_route_5,global route,0.236,0.000,0.077,21,,1185257
slice_route_5,detailed route,,,,,0,1185257
slice_route_5,extraction,0.004,0.000,0.072,,0,1185257
signoff_bxid_slice_3,sign-off,0.122,0.000,0.084,0,0,1185257
top_route_17,global placement,-0.195,-0.782,,,,10368140
top_route_17,detailed placement,0.181,0.000,,,,10437824
top_route_17,clock tree,0.346,,-0.043,,,10448344
top_route_17,repair,0.638,0.000,0.047,,,10442518
top_route_17,global route,0.742,,0.121,0,,10488881
top_route_17,detailed route,,,,,0,10488881
top_route_17,ECO,-0.123,-0.562,0.065,,0,10488938
top_route_17,finish,-0.123,-0.564,0.065,,0,10488938
top_route_17,GDS,,,,,,10488938
signoff_bxid_4,sign-off,-0.396,-1.984,0.059,0,0,479633
slice_route_6,global placement,-0.185,-0.570,,,,1104119
slice_route_6,detailed placement,0.360,0.000,,,,1113430
slice_route_6,clock tree,0.182,0.000,0.050,,,1172877
slice_route_6,global route,0.171,0.000,0.057,0,,1178622
slice_route_6,detailed route,,,,0,0,1178622
slice_route_6,ECO,0.042,0.000,0.059,,0,1178622
slice_route_6,extraction,0.042,0.000,0.059,0,0,1178622
signoff_bxid_slice_4,sign-off,0.166,0.000,0.072,0,0,1178622
top_route_18,global placement,-0.083,-0.167,,,,10368605
top_route_18,detailed placement,0.338,0.000,,,,10437768
top_route_18,clock tree,0.318,,-0.061,,,10447957
top_route_18,repair,0.687,0.000,0.050,,,10450137
top_route_18,global route,0.704,,0.125,0,,10485586
top_route_18,detailed route,,,,,0,10485586
top_route_18,ECO,0.435,0.000,0.133,,0,10485594
top_route_18,finish,0.435,0.000,0.133,,0,10485594
top_route_18,GDS,,,,,,10485594
signoff_bxid_5,sign-off,0.288,0.000,0.087,0,0,476289
signoff_bxid_slice_5,sign-off,0.166,0.000,0.072,0,0,1178622
signoff_bxid_6,sign-off,0.288,0.000,0.087,0,0,476289
scan_shift_3,scan shift,,,,,,
flat_timing_3,flat timing func,0.042,0.000,0.060,,,
flat_timing_3,flat timing shift,3.226,0.000,0.060,,,
flat_timing_3,flat timing capture,3.226,0.000,0.060,,,
clock_report_3,clock report,,,,,,
layout_figures_3,layout figures,,,,,,
ir_share_3,drop of both levels,,,,,,
eq_4,equivalence,,,,,,
make_signoff_2,make signoff,,,,,,
handoff_2,hand-off,,,,,,
release_bxid_slice_1,release sign-off,0.166,0.000,0.072,0,0,1178622
release_bxid_1,release sign-off,0.288,0.000,0.087,0,0,476289
slice_route_7,ECO,0.042,0.000,0.059,,0,1178622
slice_route_7,extraction,0.042,0.000,0.059,,0,1178622
top_route_19,ECO,0.435,0.000,0.133,,0,10485594
top_route_19,finish,0.435,0.000,0.133,,0,10485594
rule_spacing_1,rule spacing,,,,,,
rule_spacing_fail_1,rule spacing (damaged top DEF),,,,,,
flat_timing_4,flat timing func,0.042,0.000,0.060,,,
flat_timing_4,flat timing shift,3.226,0.000,0.060,,,
flat_timing_4,flat timing capture,3.226,0.000,0.060,,,
flat_timing_fail_1,flat timing shift (test_mode held at 0),,,,,,
clock_report_4,clock report,,,,,,
clock_report_fail_1,clock report,,,,,,
top_route_20,finish,0.458,0.000,0.131,0,0,10477209
top_route_20,sign-off slack and electrical groups,0.224,0.000,0.130,,,
flat_timing_5,flat timing func,0.042,0.000,0.060,,,
flat_timing_5,flat timing shift,4.028,0.000,0.060,,,
flat_timing_5,flat timing capture,4.028,0.000,0.060,,,
clock_report_5,clock report,,,,,,
rule_spacing_2,rule spacing,,,,,,
rebuild_1_0,release 1.0 rebuilt (slice sign-off),0.166,0.000,0.072,0,0,1178622
rebuild_1_0,release 1.0 rebuilt (top sign-off),0.288,0.000,0.087,0,0,476289
handoff_3,hand-off,,,,,,
handoff_fail_2,hand-off (damaged slice netlist),,,,,,
handoff_fail_3,hand-off (damaged slice SPEF),,,,,,
handoff_fail_4,hand-off (damaged top Liberty),,,,,,
handoff_fail_5,hand-off (damaged top GDS),,,,,,
handoff_fail_6,hand-off (damaged hand-off folder),,,,,,
handoff_weak_2,hand-off (damaged slice netlist before the check's mend),,,,,,
handoff_weak_4,hand-off (damaged top Liberty before the check's mend),,,,,,
handoff_4,hand-off,,,,,,
make_signoff_3,make signoff,,,,,,
signoff_bxid_slice_6,sign-off,0.166,0.000,0.072,0,0,1178622
signoff_bxid_7,sign-off,0.224,0.000,0.130,0,0,467905
handoff_5,hand-off (fails on scan_in[16]),,,,,,
scan_shift_4,scan shift (make_signoff_3),,,,,,
flat_timing_6,flat timing func (make_signoff_3),0.042,0.000,0.060,,,
clock_report_6,clock report (make_signoff_3),,,,,,
layout_figures_4,layout figures (make_signoff_3),,,,,,
ir_share_4,drop of both levels (make_signoff_3),,,,,,
rule_spacing_3,rule spacing (make_signoff_3),,,,,,
eq_5,equivalence (make_signoff_3),,,,,,
envelope_7,RTL simulation (make_signoff_3),,,,,,
envelope_8,RTL simulation (make_signoff_3),,,,,,
top_route_21,finish,0.485,0.000,0.133,0,0,
rule_spacing_4,rule spacing (fails on top_route_21),,,,,,
top_route_22,finish,0.521,0.000,0.133,0,0,10478080
flat_timing_7,flat timing func,0.042,0.000,0.060,,,
clock_report_7,clock report,,,,,,
rule_spacing_5,rule spacing,,,,,,
handoff_6,hand-off (trial on top_route_22),,,,,,
release_bxid_slice_2,release sign-off (make_signoff_3),0.166,0.000,0.072,0,0,1178622
release_bxid_2,release sign-off (make_signoff_3),0.224,0.000,0.130,0,0,467905
make_signoff_4,make signoff,,,,,,
signoff_bxid_slice_8,sign-off,0.166,0.000,0.072,0,0,1178622
signoff_bxid_9,sign-off,0.458,0.000,0.118,0,0,468776
scan_shift_5,scan shift,,,,,,
flat_timing_8,flat timing func,0.042,0.000,0.060,,,
flat_timing_8,flat timing shift,4.676,0.000,0.060,,,
flat_timing_8,flat timing capture,4.676,0.000,0.060,,,
clock_report_8,clock report,,,,,,
layout_figures_5,layout figures,,,,,,
ir_share_5,drop of both levels,,,,,,
rule_spacing_6,rule spacing,,,,,,
eq_6,equivalence,,,,,,
envelope_9,RTL simulation (mean-timer on; 17 crossings),,,,,,
envelope_10,RTL simulation (mean-timer off; 30 crossings),,,,,,
handoff_7,hand-off,,,,,,
release_bxid_slice_3,release sign-off,0.166,0.000,0.072,0,0,1178622
release_bxid_3,release sign-off,0.458,0.000,0.118,0,0,468776
layout_figures_6,layout figures,,,,,,
layout_figures_7,layout figures (routed top's DEF),,,,,,
layout_figures_fail_2,layout figures (slices moved onto the core's south edge),,,,,,
layout_figures_fail_3,layout figures (east margin's rows thinned),,,,,,
layout_figures_fail_4,layout figures (tie cell moved out of the core),,,,,,
slice_timing_1,sign-off timing only (release 1.1),0.166,0.000,0.072,,,
slice_path_1,path compare (func slow),,,,,,
slice_path_fail_1,path compare (top SPEF given as the slice SPEF),,,,,,
routing_retry_1,sign-off routing check only (release 1.1; sign-off 1.6d),,,,,,
antenna_strict_fail_1,antenna strict (sample layout with two faults),,,,,,
antenna_strict_1,antenna strict (release 1.1 top),,,,,,
antenna_kit_1,kit antenna deck (release 1.1 top; fails on net17722),,,,,,
antenna_route_1,finish,0.444,0.000,0.134,0,0,10477282
antenna_route_1,sign-off slack and electrical groups,0.297,0.000,0.113,,,
antenna_strict_2,antenna strict (antenna_route_1),,,,,,
antenna_strict_3,antenna strict (release 1.1 top without its slice diodes; fails),,,,,,
antenna_route_2,finish,0.576,0.000,0.133,0,0,10474918
antenna_route_2,sign-off slack and electrical groups,0.132,0.000,0.124,,,
antenna_strict_4,antenna strict (antenna_route_2),,,,,,
antenna_strict_fail_2,antenna strict and kit decks (sample layout with two faults),,,,,,
antenna_route_3,finish,0.552,0.000,0.133,0,0,10475391
antenna_route_3,sign-off slack and electrical groups,0.316,0.000,0.118,,,
antenna_strict_5,antenna strict and kit decks (antenna_route_3),,,,,,
top_route_23,global route (first route; margins from area and tracks; die 3490.08 um),,,,23,,
top_route_24,global route (first route; side pairs at the core's edge),,,,12,,
top_route_25,global route (legs drawn out; west margin 96% of Metal2),0.589,,0.125,0,,
top_route_26,global route (first route; eastern buses along the channel),,,,208,,
top_route_27,global route (AXI slave and bridge in the west arm; after repair),0.495,,0.051,25,,
top_route_28,global route (routability-driven placement; after repair),0.514,,0.051,192,,
top_route_29,global route (west arm beyond the slices' pins; after repair),0.642,,0.047,35,,
top_route_30,global route (signals from Metal2; after repair),0.623,,0.051,64,,
top_route_31,global route (channel rails fed at every fourth pair; after repair),0.578,,0.051,31,,
top_route_32,global route (no feed in the channel's west stretch; after repair),0.630,,0.051,7,,
top_route_33,global route (west arm from the channel's end; after repair),0.529,,0.051,4,,
top_route_34,global route (placement density 0.50; router clean; grid check at finish failed),0.676,,0.124,0,0,
top_route_35,global route (fill patches removed; after repair),,,,1,,
top_route_36,finish (legs' repeaters at the channel's east side; skew 0.679 ns),0.406,0.000,0.131,0,0,
top_route_37,finish (top registers aimed 0.3 ns earlier; top drop 63 mV),0.354,0.000,0.110,0,0,
top_route_38,global route (side straps 2.0 um; top drop 25 mV after finish),0.388,0.000,0.140,0,0,
top_route_39,finish (diode procedure; skew 0.595 ns),0.320,0.000,0.116,0,0,
top_route_40,global route (channel subtree; after repair),,,,3,,
top_route_41,finish (channel's west stretch fed at one pair; top drop 15.3 mV),0.320,0.000,0.105,0,0,
top_route_42,global route (half the stacks in the stretch, to 900 um; after repair),,,,1,,
top_route_43,finish (release 1.2 layout),0.479,0.000,0.121,0,0,
top_route_44,finish (release 1.2 layout; ECO keeps 15% of slew in hand),0.476,0.000,0.116,0,0,
precheck_top,sign-off electrical and slack groups only (top_route_44),,,,,,
rebuild_1_1,release 1.1 rebuilt at 0c3d44d (GDS identical),,,,,,
antenna_strict_6,antenna strict and kit decks (top_route_44; kit deck 1 net over its cap),,,,,,
top_route_45,finish (release 1.2 layout; channel levelling at the root),0.387,0.000,0.131,0,0,
antenna_strict_7,antenna strict and kit decks (top_route_45; both pass with no marker),,,,,,
make_signoff_5,make signoff (stopped when the ECO changed),,,,,,
make_signoff_6,make signoff (stopped when the clock change came),,,,,,
make_signoff_7,make signoff,,,,,,
signoff_bxid_slice_9,sign-off,0.166,0.000,0.072,0,0,1178622
signoff_bxid_10,sign-off,0.128,0.000,0.131,0,0,440585
scan_shift_6,scan shift,,,,,,
flat_timing_9,flat timing func,0.042,0.000,0.060,,,
flat_timing_9,flat timing shift,3.253,0.000,0.060,,,
flat_timing_9,flat timing capture,3.253,0.000,0.060,,,
clock_report_9,clock report,,,,,,
layout_figures_8,layout figures,,,,,,
ir_share_6,drop of both levels,,,,,,
rule_spacing_7,rule spacing,,,,,,
eq_7,equivalence,,,,,,
envelope_11,RTL simulation (mean-timer on; 17 crossings),,,,,,
envelope_12,RTL simulation (mean-timer off; 30 crossings),,,,,,
ci9,CI rehearsal at 0438594 (13 passed),,,,,,
handoff_8,hand-off (13 passed; port check fails on scan_en by 82.9 ps),,,,,,
release_bxid_slice_4,release sign-off,0.166,0.000,0.072,0,0,1178622
release_bxid_4,release sign-off,0.128,0.000,0.131,0,0,440585
top_route_46,finish (release 1.3 layout; scan_en buffer beside its pin),0.430,0.000,0.154,0,0,
antenna_strict_8,antenna strict and kit decks (top_route_46; both pass with no marker),,,,,,
make_signoff_8,make signoff,,,,,,
signoff_bxid_slice_10,sign-off,0.166,0.000,0.072,0,0,1178622
signoff_bxid_11,sign-off,0.147,0.000,0.145,0,0,439107
scan_shift_7,scan shift,,,,,,
flat_timing_10,flat timing func,0.042,0.000,0.060,,,
flat_timing_10,flat timing shift,2.755,0.000,0.060,,,
flat_timing_10,flat timing capture,2.755,0.000,0.060,,,
clock_report_10,clock report,,,,,,
layout_figures_9,layout figures,,,,,,
ir_share_7,drop of both levels,,,,,,
rule_spacing_8,rule spacing,,,,,,
eq_8,equivalence,,,,,,
envelope_13,RTL simulation (mean-timer on; 17 crossings),,,,,,
envelope_14,RTL simulation (mean-timer off; 30 crossings),,,,,,
handoff_9,hand-off (14 passed),,,,,,
release_bxid_slice_5,release sign-off,0.166,0.000,0.072,0,0,1178622
release_bxid_5,release sign-off,0.147,0.000,0.145,0,0,439107
kit_timing_slice_1,sign-off timing only (release 1.3 slice; kit library at every corner),-0.124,-0.150,0.072,,,
kit_timing_top_1,sign-off timing only (release 1.3 top; kit library at every corner),0.079,0.000,0.143,,,
flat_timing_11,flat timing func (release 1.3 layouts; kit library; each corner's SPEF),-0.126,-0.611,0.058,,,
flat_timing_11,flat timing shift (release 1.3 layouts; kit library; each corner's SPEF),2.486,0.000,0.058,,,
flat_timing_11,flat timing capture (release 1.3 layouts; kit library; each corner's SPEF),2.486,0.000,0.058,,,
extract_trace_1,SPEF comparison (release 1.3 slice; flow extraction 5.05% over sign-off's; 8.1 fF over on the moment-sum path's 27 nets),,,,,,
extract_corners_fail_1,extraction at corners (DEF without the SRAMs' LEF; stops),,,,,,
estimate_corners_1,estimates per corner (slice tree stage; rules +0.152; layer values -1.128 at 1.0 and -1.730 at 1.12/0.88),,,,,,
slice_route_8,ECO (sign-off's SPEF at slow and fast; 4 cells sized; 277 hold buffers),0.066,0.000,0.080,,0,
kit_timing_slice_2,sign-off timing only (slice_route_8),0.067,0.000,0.040,,,
top_route_47,global route (density 0.50; route after repair 3 tracks over; stopped),,,,3,,
top_route_48,global route (density 0.50; 150 passes; 3 tracks over; stopped),,,,3,,
top_route_49,finish (density 0.45),,,,0,0,
kit_timing_top_2,sign-off timing only (top_route_49),0.404,0.000,0.149,,,
top_route_50,finish (density 0.50; padding 2 sites),,,,0,0,
kit_timing_top_3,sign-off timing only (top_route_50),0.252,0.000,0.141,,,
top_route_51,finish (density 0.45; 50 passes),,,,0,0,
kit_timing_top_4,sign-off timing only (top_route_51),0.404,0.000,0.149,,,
rule_spacing_9,rule spacing (fails on top_route_51; -0.812 um AXI branch to root net),,,,,,
antenna_strict_9,antenna strict and kit decks (top_route_51; both pass with no marker),,,,,,
top_route_52,finish (AXI branch driver 7 um west; not moved),,,,0,0,
rule_spacing_10,rule spacing (fails on top_route_52; as rule_spacing_9),,,,,,
top_route_53,global route (AXI branch driver 14 um east; 1 track over; stopped),,,,1,,
top_route_54,finish (AXI branch driver 10 um east),,,,0,0,
rule_spacing_11,rule spacing (top_route_54; pass),,,,,,
kit_timing_top_5,sign-off timing only (top_route_54),0.430,0.000,0.100,,,
top_route_55,finish (AXI branch driver 20 um east),,,,0,0,
rule_spacing_12,rule spacing (top_route_55; pass),,,,,,
top_route_56,finish (release 1.4 layout; top_route_54 rebuilt from the committed files),,,,0,0,
flat_timing_12,flat timing func (release 1.4; each corner's SPEF),0.066,0.000,0.040,,,
flat_timing_12,flat timing shift (release 1.4; each corner's SPEF),3.121,0.000,0.040,,,
flat_timing_12,flat timing capture (release 1.4; each corner's SPEF),3.121,0.000,0.040,,,
clock_report_11,clock report (release 1.4),,,,,,
layout_figures_10,layout figures (release 1.4),,,,,,
ir_share_8,drop of both levels (release 1.4),,,,,,
rule_spacing_13,rule spacing (release 1.4; pass),,,,,,
scan_crossings_1,scan chain subtree crossings (2 links; least hold +0.225 ns at fast),,,,,,
scan_crossings_fail_1,scan chain subtree crossings (the slice's SPEF given for the top; stops),,,,,,
path_agreement_1,path agreement (9 of 10 within 1.9 ps; slice fast setup port path -66.4 ps; fails),,,,,,
path_agreement_fail_1,path agreement (release 1.3 sign-off reports against release 1.4 files; fails),,,,,,
antenna_strict_10,antenna strict and kit decks (top_route_56; both pass with no marker; 23 and 25 min),,,,,,
handoff_fail_7,hand-off (slow SPEF read at the fast corner by the port check; fails),,,,,,
handoff_fail_8,hand-off (the top's SPEF given as the slice's; read-back fails),,,,,,
make_signoff_9,make signoff from a clean clone at 47aab06 (slice pass; stopped at the top after rule_spacing_9),,,,,,
make_signoff_10,make signoff from a clean clone at 50821f2 (all steps but path-agreement passed),,,,,,
signoff_bxid_slice_11,sign-off (kit library at every corner),0.067,0.000,0.040,0,0,1180603
signoff_bxid_12,sign-off (kit library at every corner),0.430,0.000,0.100,0,0,445584
eq_9,equivalence,,,,,,
scan_shift_8,scan shift,,,,,,
flat_timing_13,flat timing func,0.066,0.000,0.041,,,
flat_timing_13,flat timing shift,3.121,0.000,0.041,,,
flat_timing_13,flat timing capture,3.121,0.000,0.041,,,
clock_report_12,clock report,,,,,,
layout_figures_11,layout figures,,,,,,
ir_share_9,drop of both levels,,,,,,
rule_spacing_14,rule spacing,,,,,,
scan_crossings_2,scan chain subtree crossings (2 links; least hold +0.225 ns at fast),,,,,,
path_agreement_2,path agreement (9 of 10 within 1.9 ps; slice fast setup port path -66.4 ps; fails),,,,,,
envelope_15,RTL simulation (mean-timer on; 17 crossings),,,,,,
envelope_16,RTL simulation (mean-timer off; 30 crossings),,,,,,
handoff_10,hand-off (14 passed; at 022a76b),,,,,,
path_agreement_3,path agreement (after the shared reading procedure; as path_agreement_2),,,,,,
scan_crossings_3,scan chain subtree crossings (after the shared reading procedure; as scan_crossings_2),,,,,,
scan_crossings_fail_2,scan chain subtree crossings (the slice's SPEF given for the top; stops),,,,,,
release_bxid_slice_6,release sign-off,0.067,0.000,0.040,0,0,1180603
release_bxid_6,release sign-off,0.430,0.000,0.100,0,0,445584
budget_timing_1,sign-off timing only (release 1.4's slice; port budgets from the mean arrival as a number; scan_out[3] at fast +1.5680),0.067,0.000,0.040,,,
budget_timing_top_1,sign-off timing only (release 1.4's top; both clocks' budgets as numbers; AXI output hold -0.373 at slow; fails),,,,,,
budget_timing_top_2,sign-off timing only (release 1.4's top; clk's budgets as numbers; AXI ports from a reference register),0.430,0.000,0.100,,,
path_agreement_4,path agreement (slice against budget_timing_1: 4 of 4 agree; top against an older sign-off run; not counted),,,,,,
path_agreement_5,path agreement (budget_timing_1 and budget_timing_top_2: 10 of 10 within 1.9 ps),,,,,,
estimate_corners_2,estimates at the slice's tree stage (rules nominal +0.152; capacitance x1.12 -0.042; x0.88 +0.207; fast hold 0.0515/0.0432/0.0575),,,,,,
slice_route_9,slice from synthesis (rules x1.12 before routing; ECO -0.015 to +0.086; 381 hold buffers),0.086,0.000,0.096,,0,
kit_timing_slice_3,sign-off timing only (slice_route_9),0.141,0.000,0.096,,,
top_route_57,global route (layer values scaled per corner; 1 track over after repair; stops),,,,1,,
top_route_58,global route (as top_route_57 with a routed setup margin of 0.9; 3 tracks over; stops),,,,3,,
top_route_59,global route (as top_route_58 with routability-driven placement; 32 tracks over; stops),,,,32,,
top_route_60,finish (as top_route_58 at density 0.40; ECO from -2.631 to +0.058; 2 antenna nets left),0.058,,0.131,0,0,
estimate_corners_3,estimates at top_route_60's global route (layer values +0.217; per-corner wire values +0.297; per-corner layer values x1.0 +0.217 and x1.12 +0.312),,,,,,
top_route_61,finish (release 1.4's top settings with the new slice; ECO from -0.796 to +0.426),0.426,,0.140,0,0,
top_route_62,global route (as top_route_61 at density 0.40; 2 tracks over; stops),,,,2,,
top_timing_61,sign-off timing only (top_route_61; setup -0.782 and 1.02 pF on a rerouted ECO buffer; fails),-0.782,,,,,
top_route_63,finish (a second ECO round that read the constraints as before the tree: hold -1.470 in its session; not timed by sign-off),,,,0,0,
top_route_64,finish (second ECO round; from -0.786 to +0.411),0.411,,0.139,0,0,
top_timing_64,sign-off timing only (top_route_64; setup -0.244; one pin over the slew limit; fails),-0.244,,0.139,,,
top_route_65,finish (ECO reroutes bounded to 1.5 times their span),0.421,,0.139,0,0,
top_timing_65,sign-off timing only (top_route_65; setup -1.310; fails),-1.310,,0.139,,,
top_route_66,finish (slew margin 35 at global route; ECO from -1.493 with 146 slew misses),0.429,,0.151,0,0,
top_timing_66,sign-off timing only (top_route_66; setup -0.697; fails),-0.697,,0.151,,,
top_route_67,finish (as top_route_66 with the ECO length bound),0.411,,0.151,0,0,
top_timing_67,sign-off timing only (top_route_67; setup -0.821; fails),-0.821,,0.151,,,
estimate_corners_4,estimates at top_route_66's global route (layer values +0.333; rules nominal -0.481; rules x1.12 -0.822; extraction after routing -1.493),,,,,,
top_route_68,finish (rules x1.12 for the global route's estimates; ECO from -0.133 with 11 slew misses; second round changes nothing),0.404,,0.136,0,0,
top_timing_68,sign-off timing only (top_route_68),0.579,0.000,0.131,,,
top_route_69,global route (rules at every stage of the top; 3 tracks over; stops),,,,3,,
make_signoff_11,make signoff --record on a clean clone of e3873b1 (slice pass; stopped at the top once top_timing_61 had failed),,,,,,
make_signoff_12,make signoff --record on a clean clone of c44b176 (both levels pass; path-agreement stops: axi_rst_n's paths not in the setup report),,,,,,
antenna_strict_11,antenna strict and kit decks (top_route_68; strict 0 markers; kit 2 markers on one scan link; Ant.e ratio 29929 against 20000; fails),,,,,,
path_agreement_7,path agreement (make_signoff_12's sign-off runs; endpoint table for axi_rst_n; 10 of 10 within 0.8 ps),,,,,,
path_agreement_fail_2,path agreement (sign-off table without axi_rst_n's rows; stops),,,,,,
top_route_70,finish (nets over 14000 times their gate area rerouted on Metal2-Metal5 in the ECO: 4 in the first round; 0 left),0.570,,0.136,0,0,
top_timing_70,sign-off timing only (top_route_70),0.579,0.000,0.132,,,
antenna_strict_12,antenna strict and kit decks (top_route_70; both pass with no marker; 34 and 37 min side by side; GDS sha256 484fa234...),,,,,,
ci13,CI rehearsal at c44b176 (clean clone; empty HOME; 13 passed; 0 failed; 1133 s),,,,,,
ci14,CI rehearsal at 6fb7a49 (clean clone; empty HOME; 13 passed; 0 failed; 1124 s),,,,,,
make_signoff_13,make signoff --record on a clean clone of 6fb7a49 (both levels pass; all steps passed),,,,,,
signoff_bxid_slice_12,sign-off (make_signoff_13; 29 passed),0.141,0.000,0.096,0,0,1175989
signoff_bxid_13,sign-off (make_signoff_13; 30 passed),0.579,0.000,0.132,0,0,442106
scan_shift_9,scan shift (make_signoff_13; slice 4 chains and top 18 chains pass),,,,,,
eq_10,equivalence proofs (make_signoff_13; all proved),,,,,,
flat_timing_14,flat timing (make_signoff_13; func setup +0.140 at slow; hold +0.096 at fast; shift and capture setup +2.380),0.140,0.000,0.096,,,
clock_report_13,clock report (make_signoff_13; insertion 2.338/0.997; skew 0.316/0.146; taps 6.3/6.6 ps; AXI offset +0.091/+0.008),,,,,,
layout_figures_12,layout figures (make_signoff_13; slice utilization 56.78%; hold buffers 0.761%),,,,,,
ir_share_10,IR share (make_signoff_13; worst 1.548% VDD; top own 0.393%),,,,,,
rule_spacing_15,rule spacing (make_signoff_13; pass; least margin 0 um),,,,,,
scan_crossings_4,scan chain subtree crossings (make_signoff_13; 2 links; least +0.247 at fast),,,,,,
path_agreement_8,path agreement (make_signoff_13; 10 of 10 within 0.8 ps),,,,,,
envelope_17,RTL simulation (make_signoff_13; mean-timer on; 17 crossings),,,,,,
envelope_18,RTL simulation (make_signoff_13; mean-timer off; 30 crossings),,,,,,
handoff_11,hand-off (14 passed; at 6e7d9df; ports within 6.0 ps),,,,,,
handoff_fail_9,hand-off (constraints without core_arrival; the port check stops; 13 passed),,,,,,
handoff_standalone_1,hand-off (16 passed; at c4c083d; standalone constraints per level mode and corner; ports against sign-off within 0.1 ps; placeholder spare maps),,,,,,
handoff_standalone_fail_1,hand-off signoff-ports (clk budgets of two standalone files 20 ps late; both levels fail),,,,,,
handoff_standalone_fail_2,hand-off signoff-ports (the project's SDC in place of a standalone file and a capture file removed; both levels fail),,,,,,
handoff_standalone_fail_3,hand-off constraints (a helper call left in a budget; the generator stops),,,,,,
handoff_standalone_fail_4,hand-off (no spare maps in the build; the hand-off stops),,,,,,
ci15,CI rehearsal at c354e16 (clean clone; empty HOME; 13 passed; 0 failed; 1046 s),,,,,,
release_bxid_slice_7,release sign-off,0.141,0.000,0.096,0,0,1175989
release_bxid_7,release sign-off,0.579,0.000,0.132,0,0,442106
slice_route_10,slice with 46 spare islands before global placement and decaps before the first detailed route (ECO -0.052 to +0.051; 810 hold buffers; 53268 decaps),0.051,0.000,0.096,,0,
top_route_71,finish with 35 spare islands after global placement and decaps before the first detailed route (first global route 47 tracks over; ECO +0.178 to +0.228),0.228,,0.121,0,0,
top_timing_71,sign-off timing only (top_route_71),0.327,0.000,0.120,,,
spare_report_1,spare report (test slice at placement; pass; 46 islands; 2.72%; 220.7 um),,,,,,
spare_report_fail_1,spare report (test slice with island r5c3 removed; fails on the spare map check),,,,,,
spare_report_fail_2,spare report (release 1.4 slice without spares; fails),,,,,,
eq_spares_1,slice placed against synthesized with the spares left in (equivalent; 188 extra registers not named),,,,,,
eq_spares_2,slice placed against synthesized with the unused spares left out (1886 dropped; equivalent),,,,,,
eq_spares_3,scratch ECO taking a spare inverter into use (kept and proved; equivalent),,,,,,
eq_spares_fail_1,the same ECO with the used spare dropped by force (fails),,,,,,
make_signoff_14,make signoff --record on a clean clone of 2bb4dba (both levels pass; failed: rule-spacing),,,,,,
signoff_bxid_slice_13,sign-off (make_signoff_14; 29 passed),0.076,0.000,0.095,0,0,1221501
signoff_bxid_14,sign-off (make_signoff_14; 30 passed),0.327,0.000,0.120,0,0,461217
rule_spacing_16,rule spacing (make_signoff_14; FAIL; clock trunk 3.999 against 4.000 um to a strap corner on TopMetal2),,,,,,
spare_report_2,spare report (make_signoff_14; pass; slice 2.56% 220.7 um; top 2.65% 214.8 um),,,,,,
ci16,CI rehearsal at 029362c (clean clone; empty HOME; 13 passed; 0 failed; 964 s),,,,,,
top_route_72,finish with TopMetal2 closed west of the straps (ECO +0.181 to +0.230),0.230,,0.122,0,0,
top_timing_72,sign-off timing only (top_route_72),0.329,0.000,0.122,,,
antenna_strict_13,antenna strict and kit decks (top_route_72; both pass with no marker; 47 min each side by side; GDS sha256 c3c4b4dc...),,,,,,
make_signoff_15,make signoff --record on a clean clone of fc4dde3 (both levels pass; all steps passed),,,,,,
signoff_bxid_slice_14,sign-off (make_signoff_15; 29 passed),0.076,0.000,0.095,0,0,1221501
signoff_bxid_15,sign-off (make_signoff_15; 30 passed),0.329,0.000,0.122,0,0,461217
scan_shift_11,scan shift (make_signoff_15; slice 4 chains and top 18 chains pass; 38786 scan flops),,,,,,
eq_12,equivalence proofs (make_signoff_15; all proved; unused spares left out),,,,,,
spare_report_3,spare report (make_signoff_15; pass; slice 46 islands 2.56% 220.7 um; top 35 islands 2.65% 214.8 um),,,,,,
flat_timing_16,flat timing (make_signoff_15; func setup +0.076 at slow; hold +0.095 at fast; shift and capture setup +2.749),0.076,0.000,0.095,,,
clock_report_15,clock report (make_signoff_15; insertion 2.236/0.981; skew 0.229/0.142; taps 3.0/2.7 ps; AXI offset -0.077/-0.076),,,,,,
layout_figures_14,layout figures (make_signoff_15; slice utilization 58.98%; hold buffers 0.840%),,,,,,
ir_share_12,IR share (make_signoff_15; worst 1.130% VSS; top own 0.338%),,,,,,
rule_spacing_17,rule spacing (make_signoff_15; pass; least margin 0 um),,,,,,
scan_crossings_6,scan chain subtree crossings (make_signoff_15; 1 link; least +0.191 at fast),,,,,,
path_agreement_10,path agreement (make_signoff_15; 10 of 10 within 0.5 ps),,,,,,
handoff_12,hand-off (16 passed; at fc4dde3 in make_signoff_15's clone; standalone constraints within 0.1 ps of sign-off),,,,,,
release_bxid_slice_8,release sign-off,0.076,0.000,0.095,0,0,1221501
release_bxid_8,release sign-off,0.329,0.000,0.122,0,0,461217
ci17,CI rehearsal at 6937dd2 (clean clone; empty HOME; 13 passed; 0 failed; 857 s),,,,,,
bench_5,RTL simulation,,,,,,
bench_5_steps,RTL simulation,,,,,,
bench_5_bad_windows,RTL simulation,,,,,,
bench_6,RTL simulation,,,,,,
coverage_6,RTL simulation,,,,,,
bench_7,RTL simulation,,,,,,
bench_8,RTL simulation,,,,,,
bench_9,RTL simulation,,,,,,
top_route_73,top global route,,,,6552,,
top_route_74,top global route,,,,47,,
top_route_75,top global route,,,,25,,
top_route_76,top global route,,,,31,,
top_route_77,top global route,,,,7877,,
top_route_78,top global route,,,,49,,
top_route_79,top global route,,,,18,,
top_route_80,top global route,,,,20,,
top_route_81,top detailed route,0.182,0,0.125,47,0,
function_integ_4,RTL simulation,,,,,,
function_top_5,RTL simulation,,,,,,
function_top_6,RTL simulation,,,,,,
ci18,continuous integration,,,,,,
signoff_bxid_slice_15,sign-off,0.236,0,0.042,,0,1419037
slice_rtl_1,sign-off,,,,,,
slice_route_11,slice detailed route (release 1.7 in make_signoff_17 and the working copy; same DEF; flow ECO setup +0.066 and hold +0.093),0.066,0,0.093,0,0,1431068
top_route_82,top detailed route (release 1.7 in make_signoff_17 and the working copy; GDS sha256 82ab072b...; routes after the repair 39 tracks over),0.312,0,0.132,39,0,380354
make_signoff_17,make signoff --record on a clean clone of 29f719a (both levels pass; all steps passed),,,,,,
signoff_bxid_slice_16,sign-off (make_signoff_17; 29 passed),0.147,0.000,0.093,0,0,1431068
signoff_bxid_17,sign-off (make_signoff_17; 30 passed),0.399,0.000,0.138,0,0,380354
eq_13,equivalence proofs (make_signoff_17; top placed against RTL and routed against placed; slice routed against placed; all proved),,,,,,
scan_shift_12,scan shift (make_signoff_17; slice 4 chains and top 18 chains pass; 46105 scan flops),,,,,,
flat_timing_17,flat timing (make_signoff_17; func setup +0.244 at slow; hold +0.093 at fast; shift and capture setup +3.525),0.244,0.000,0.093,,,
clock_report_16,clock report (make_signoff_17; insertion 2.246/0.987; skew 0.196/0.134; taps 0.9/0.7 ps; AXI offset +0.068/-0.019),,,,,,
layout_figures_15,layout figures (make_signoff_17; slice utilization 69.10%; hold buffers 1.042% over both levels),,,,,,
ir_share_13,IR share (make_signoff_17; worst 1.641% VSS; top own 0.365%),,,,,,
rule_spacing_18,rule spacing (make_signoff_17; pass; least margin 0 um in the slice and +0.010 um at the top),,,,,,
scan_crossings_7,scan chain subtree crossings (make_signoff_17; 1 link; least +0.411 at fast),,,,,,
spare_report_4,spare report (make_signoff_17; pass; slice 46 islands 2.18% 222.2 um; top 31 islands 2.86% 212.4 um),,,,,,
path_agreement_11,path agreement (make_signoff_17; 10 of 10 within 0.3 ps),,,,,,
envelope_19,RTL simulation (make_signoff_17; mean-timer on; 17 crossings),,,,,,
envelope_20,RTL simulation (make_signoff_17; mean-timer off; 25 crossings),,,,,,
antenna_strict_14,antenna strict and kit decks (top_route_82; both pass with no marker; 71 and 73 min side by side; GDS sha256 82ab072b...),,,,,,
handoff_13,hand-off (16 passed; at 508eea1 in make_signoff_17's clone; standalone constraints within 0.1 ps of sign-off; the top's views within 8.4 ps of flat timing),,,,,,
release_bxid_9,release sign-off (31 passed; record 21 of 21; at 508eea1 in make_signoff_17's clone),0.399,0.000,0.138,0,0,380354
ci19,CI rehearsal at f76de7b (clean clone; empty HOME; 12 passed; 0 failed; check-floorplan open; 2232 s),,,,,,
release_bxid_slice_9,release sign-off (30 passed; record 20 of 20; at 508eea1 in make_signoff_17's clone),0.147,0.000,0.093,0,0,1431068
ci20,CI rehearsal at 0b3c4f6 (clean clone; empty HOME; 12 passed; 0 failed; check-floorplan open; 1139 s),,,,,,
bench_10,RTL simulation (release 1.7's RTL at 58b2b4d with release 1.8's testbench; backpressure; wrap and drops fail; the other nine pass),,,,,,
bench_11,RTL simulation (release 1.8's RTL at 0d6e00b; 12 of 12 pass),,,,,,
slice_eco_1,sign-off of the slice's first release 1.8 layout with one ECO round (working copy; hold -0.040 at fast on an SRAM data input; stopped after the slack check),,,-0.040,,,
slice_route_12,slice detailed route (release 1.8 in make_signoff_18 and the working copy; same DEF and GDS sha256 c487ecb5...; second ECO round hold -0.041 to +0.094),0.172,0,0.094,0,0,1449971
top_route_83,top detailed route (release 1.8's first top RTL in the working copy; crossing step check on the pins; setup -0.326 after both ECO rounds),-0.326,,0.064,,,
top_route_84,top detailed route (release 1.8 in make_signoff_18 and the working copy; GDS sha256 46d2245e...; routes after the repair 46 tracks over),0.162,0,0.120,46,0,384617
ci21,CI rehearsal at 0d6e00b (clean clone; empty HOME; beside make_signoff_18's first start and the antenna decks; 12 passed; 0 failed; check-floorplan open at 0.656; 1768 s),,,,,,
make_signoff_18,make signoff --record on a clean clone of 6bba403 (both levels pass; all steps passed; 6335 s),,,,,,
signoff_bxid_slice_17,sign-off (make_signoff_18; 29 passed),0.186,0.000,0.095,0,0,1449971
signoff_bxid_18,sign-off (make_signoff_18; 30 passed),0.209,0.000,0.108,0,0,384617
eq_14,equivalence proofs (make_signoff_18; top placed against RTL 1040 points; slice routed against placed 58282; top routed against placed 16445; all proved),,,,,,
scan_shift_13,scan shift (make_signoff_18; slice 4 chains and top 18 chains pass; 46951 scan flops),,,,,,
flat_timing_18,flat timing (make_signoff_18; func setup +0.186 at slow; hold +0.094 at fast; shift and capture setup +3.668),0.186,0.000,0.094,,,
clock_report_17,clock report (make_signoff_18; insertion 2.347/1.016; skew 0.211/0.115; taps 0.6/0.6 ps; AXI offset +0.046/-0.003),,,,,,
layout_figures_16,layout figures (make_signoff_18; slice utilization 70.01%; hold buffers 0.732% over both levels),,,,,,
ir_share_14,IR share (make_signoff_18; worst 1.707% VSS; top own 0.390%),,,,,,
rule_spacing_19,rule spacing (make_signoff_18; pass; least margin 0 um at both levels),,,,,,
scan_crossings_8,scan chain subtree crossings (make_signoff_18; 3 links; least +0.240 at fast),,,,,,
spare_report_5,spare report (make_signoff_18; pass; slice 46 islands 2.15% 223.1 um; top 32 islands 2.92% 215.2 um),,,,,,
path_agreement_12,path agreement (make_signoff_18; 10 of 10 within 1.5 ps),,,,,,
envelope_21,RTL simulation (make_signoff_18; mean-timer on; 17 crossings),,,,,,
envelope_22,RTL simulation (make_signoff_18; mean-timer off; 25 crossings),,,,,,
bench_12,RTL simulation (release 1.8's RTL with the testbench of 0b577ec; 12 of 12 pass),,,,,,
antenna_strict_15,antenna strict and kit decks (top_route_84; both pass with no marker; 62 min side by side; GDS sha256 46d2245e...),,,,,,
handoff_14,hand-off (16 passed; at c599aa9 in make_signoff_18's clone; standalone constraints within 0.1 ps of sign-off; the top's views within 5.7 ps of flat timing; 227 s),,,,,,
ci22,CI rehearsal at c599aa9 (clean clone; empty HOME; beside the release runs; 12 passed; 0 failed; check-floorplan open at 0.656; top mutants 29 of 30 and 16 of 20; 1729 s),,,,,,
release_bxid_slice_10,release sign-off (30 passed; record 20 of 20; at c599aa9 in make_signoff_18's clone; 2185 s),0.186,0.000,0.095,0,0,1449971
release_bxid_10,release sign-off (31 passed; record 21 of 21; at c599aa9 in make_signoff_18's clone; top mutants 29 of 30 and 16 of 20; 1419 s),0.209,0.000,0.108,0,0,384617
ci23,CI rehearsal at d7eb36b (clean clone; empty HOME; nothing else running; 12 passed; 0 failed; check-floorplan open at 0.656; 1338 s),,,,,,
bench_13,RTL simulation (release 1.8's RTL at 0901bfe with the testbench of f52873b; backpressure and drops fail; the other ten pass),,,,,,
bench_14,RTL simulation (RTL and testbench at f52873b; 12 of 12 pass),,,,,,
crossing_order_1,crossing order (f52873b; six seeds pass),,,,,,
crossing_order_2,crossing order (a copy of crossing_input whose replay steps ahead instead of back; fails),,,,,,
crossing_order_3,crossing order (a copy of crossing_input that passes restarts 4 cycles apart; fails),,,,,,
make_signoff_19,make signoff --record on a clean clone of an earlier release 1.9 RTL (stopped when the top's global route missed setup by 3.4 ns on the log; no sign-off figure),,,,,,
make_signoff_20,make signoff --record on a clean clone of a later release 1.9 RTL (stopped; its clone served the top trials that followed; no sign-off figure),,,,,,
make_signoff_21,make signoff --record (stopped when the RTL changed; no sign-off figure),,,,,,
make_signoff_22,make signoff --record (stopped when the RTL changed; no sign-off figure),,,,,,
make_signoff_23,make signoff --record (stopped when the RTL changed; no sign-off figure),,,,,,
make_signoff_24,make signoff --record on a clean clone of acde62b (stopped in the slice's sign-off after its slack check passed; the top trial top_route_85 had missed setup),,,,,,
bench_15,RTL simulation (RTL at acde62b; the 12 runs of sign-off and modes pass),,,,,,
top_route_85,top detailed route (acde62b in a working copy; the hit gate flattened and placed 1.6 mm from the hit pins; setup -0.049 on hit_ready after both ECO rounds),-0.049,-0.062,0.102,,,
region_check_1,top floorplan with the region pattern check on the netlist of top_route_85 (stops: pattern u_hit_gate/* names no instance),,,,,,
top_route_86,top detailed route (acde62b's RTL; hit gate and crossing pins kept and placed by their regions; setup -0.086 on the log's offset path and -0.036 on the pins' restart flag after both ECO rounds; hold -0.015 on a bridge read-data flop),-0.086,-0.122,-0.015,10,,
top_route_87,top detailed route (RTL of a9e3497 and flow of df77c7d in a working copy; after both ECO rounds),0.249,0.000,0.077,11,,
bench_16,RTL simulation (RTL of a9e3497; the 12 runs of sign-off and modes pass; no gain assertion fires),,,,,,
crossing_order_4,crossing order (RTL of a9e3497; six seeds pass),,,,,,
crossing_order_5,crossing order (a copy of crossing_input whose gain register follows the wrong value; the gain assertion fires at all six seeds),,,,,,
crossing_window_1,crossing window proof (RTL of a9e3497; proved),,,,,,
crossing_window_2,crossing window proof (a copy of crossing_pins whose lowest group drops its equal case; fails),,,,,,
crossing_window_3,crossing window proof (a copy of crossing_pins whose window's low end is 63 crossings back; fails),,,,,,
make_signoff_25,make signoff --record on a clean clone of 6163c18 (stopped in the slice's sign-off after its slack check passed; that top's die came out at 3492.48 um),,,,,,
top_route_88,top detailed route (flow of 4dfea3e in a working copy; die 3489.12 um kept; after both ECO rounds; routes after the repair 64 tracks over; no router violation),0.269,0.000,0.142,64,0,
ci24,CI rehearsal at 6163c18 (clean clone; empty HOME; beside make_signoff_25 and make_signoff_26; 13 passed; 1 failed: reset-start; check-floorplan open; top mutants 28 of 30 and 16 of 20; 1604 s),,,,,,
reset_start_2,reset check from a random start state (in ci24 at 6163c18 and on acde62b's RTL; every run fails: hit0_ready rose 8 clk edges after the release; the check expects 7),,,,,,
reset_start_3,reset check from a random start state (a copy of the check expecting the eighth sample on the RTL of 6163c18; 24 of 24 pass; the copy was not kept),,,,,,
reset_start_4,reset check from a random start state (the same copy with the release count set to 9; 24 of 24 fail),,,,,,
bench_17,RTL simulation (RTL and testbench at ef74edb; the 12 runs of sign-off and modes pass),,,,,,
bench_18,RTL simulation (ef74edb's backpressure run with the top's mutant 28 applied by hand to both window comparisons of crossing_pins; fails),,,,,,
bench_19,RTL simulation (ef74edb's backpressure run with the top's mutant 28 applied by hand to the low end's comparison alone; fails),,,,,,
ci25,CI rehearsal at ef74edb (clean clone; empty HOME; beside make_signoff_26; 14 passed; 0 failed; check-floorplan open; top mutants 29 of 30 and 16 of 20; slice 29 of 30 and 19 of 20; 1624 s),,,,,,
make_signoff_26,make signoff --record on a clean clone of 4dfea3e (the slice signed off; the top's steps failed because a second make in the same clone wrote the top's ECO files at the same time),,,,,,
signoff_bxid_slice_18,sign-off (make_signoff_26 at 4dfea3e; 29 passed),0.169,0.000,0.060,0,0,1455071
make_signoff_27,make signoff --record of the steps after the slice's sign-off in make_signoff_26's clone with the top's build removed (top SIGNOFF PASS in signoff_bxid_19; every other step passed but the spare report: a register 791.5 um from an island),,,,,,
signoff_bxid_19,sign-off (make_signoff_27 at 4dfea3e; 30 passed; the layout without an island at the clock root),0.392,0.000,0.132,64,0,445892
top_route_89,top detailed route (make_signoff_27 at 4dfea3e; same as top_route_88),0.269,0.000,0.142,64,0,
spare_report_6,spare report (make_signoff_27; top fails: u_clock_root.core_retime3_n[4] 791.5 um from island channel_west2; slice pass),,,,,,
top_route_90,top detailed route (flow of dcccc8a in a working copy; an island where the channels cross; after both ECO rounds; routes after the repair 53 tracks over; no router violation),0.262,0.000,0.113,53,0,
spare_report_7,spare report (top_route_90 in a working copy; pass; top 33 islands 2.58% 214.7 um; slice 46 islands 2.15% 219.8 um),,,,,,
ci26,CI rehearsal at dcccc8a (clean clone; empty HOME; beside make_signoff_28; 14 passed; 0 failed; check-floorplan open at 0.658; top mutants 29 of 30 and 16 of 20; slice 29 of 30 and 19 of 20; 1668 s),,,,,,
make_signoff_28,make signoff --record of the steps after the slice's sign-off in make_signoff_26's clone at dcccc8a with the top's build removed (top SIGNOFF FAIL on lock: the reset check from a random start state had been changed; every other step passed),,,,,,
signoff_bxid_20,sign-off (make_signoff_28 at dcccc8a; 29 passed; lock failed),0.328,0.000,0.129,53,0,446630
bench_20,RTL simulation (RTL of 73a6ef1; the 12 runs of sign-off and modes pass; the four-state reset check passes),,,,,,
reset_start_5,reset check from a random start state (RTL of 73a6ef1; 24 of 24 pass),,,,,,
crossing_order_6,crossing order (RTL of 73a6ef1; six seeds pass),,,,,,
crossing_window_4,crossing window proof (RTL of 73a6ef1; proved),,,,,,
ci27,CI rehearsal at 73a6ef1 (clean clone; empty HOME; beside make_signoff_29; 14 passed; 0 failed; check-floorplan open at 0.658; top mutants 29 of 30 and 16 of 20; slice 29 of 30 and 19 of 20; 1719 s),,,,,,
make_signoff_29,make signoff --record of the steps after the slice's sign-off in make_signoff_26's clone at 73a6ef1 with the top's build removed (top SIGNOFF FAIL: setup -0.454 ns on the pair link into the merge; levels: the slice's sign-off predates the change of crossing_input.sv; stopped in flat timing),,,,,,
top_route_91,top detailed route (make_signoff_29 at 73a6ef1; the pair link's valid into the merge's arrival skid misses setup after both ECO rounds),-0.455,,0.158,0,0,
signoff_bxid_21,sign-off (make_signoff_29 at 73a6ef1; 28 passed; failed: slack and levels),-0.454,,,0,0,
make_signoff_30,make signoff --record of the steps after the slice's sign-off in make_signoff_26's clone at 6a7e791 with the top's build and reports removed,,,,,,
ci28,CI rehearsal at 0e57d28 (clean clone; empty HOME; beside make_signoff_30; 13 passed; 0 failed; check-floorplan and reset-start open; top mutants 29 of 30 and 16 of 20; slice 29 of 30 and 19 of 20; 1755 s),,,,,,
signoff_bxid_22,sign-off (make_signoff_30 at 6a7e791; 30 passed),0.328,0.000,0.129,53,0,446630
top_route_92,top detailed route (make_signoff_30 at 6a7e791; same as top_route_90),0.262,0.000,0.113,53,0,
slice_route_13,slice detailed route (make_signoff_26 at 4dfea3e; the slice of release 1.9),0.169,0,0.060,0,0,1455071
eq_15,equivalence proofs (make_signoff_30; top placed against RTL 1040 points; slice routed against placed 58742; top routed against placed 18455; all proved),,,,,,
scan_shift_14,scan shift (make_signoff_30; slice 4 chains and top 18 chains pass; 47700 scan flops; 5740 cycles),,,,,,
flat_timing_19,flat timing (make_signoff_30; func setup +0.169 at slow; hold +0.060 at fast; shift and capture setup +3.934),0.169,0.000,0.060,,,
clock_report_18,clock report (make_signoff_30; insertion 2.211/0.997; skew 0.226/0.163; taps 7.3/6.8 ps; AXI offset +0.191/+0.057),,,,,,
layout_figures_17,layout figures (make_signoff_30; slice utilization 70.26%; margins south 28.76% north 46.25% west 29.55% east 11.91%),,,,,,
ir_share_15,IR share (make_signoff_30; worst 1.568% VSS of slices 0 and 1),,,,,,
rule_spacing_20,rule spacing (make_signoff_30; pass; least margin 0 um),,,,,,
scan_crossings_9,scan chain subtree crossings (make_signoff_30; 2 links; least +0.195 at fast),,,,,,
spare_report_8,spare report (make_signoff_30; pass; slice 46 islands 2.15% 219.8 um; top 33 islands 2.58% 214.7 um),,,,,,
path_agreement_13,path agreement (make_signoff_30; 10 of 10 within 0.7 ps),,,,,,
envelope_23,RTL simulation (make_signoff_30; mean-timer on; 17 crossings),,,,,,
envelope_24,RTL simulation (make_signoff_30; mean-timer off; 25 crossings),,,,,,
