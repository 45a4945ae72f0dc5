# bxid top-level layout settings, by stage

# Outline
# The slices stand in a 2x2 array of mirrored copies. Each margin of the ring
# around them is sized for what it holds: the north, south and west margins
# for their units' cell area at the margin utilization over the share of the
# edge that the units use, the east margin for the tracks of the lane's
# chains. The die is square, so the margins of the shorter side then grow
# alike, which keeps the clock root at the die's centre.
set slice_master bxid_slice
set vertical_channel 60.0
set horizontal_channel 56.70
set margin_utilization 0.50
set margin_least 40.0
# Cell area after routing over the units' area with scan flops, which
# covers the repair, hold and lane buffers that each margin gains, as
# release 1.1 came out (top_route_22)
set margin_growth {north 1.30 south 1.27 west 1.42}
# Share of its edge that each margin's units use: the merger spreads along
# the whole north edge, the south units gather round the hit pins and the
# channel's mouth, and the AXI slave and the bridge run along most of the
# west edge.
set margin_span {north 1.0 south 0.5 west 0.9}
# The east margin holds the east lane. Its tightest cut, in the south half
# where the hit inputs' chains climb to their legs and to the north, was
# crossed by 199 chains in the first layout of this floorplan
# (top_route_25), and the margin keeps a fifth of its tracks spare besides
# the tracks under its supply straps.
set lane_chains 199
set lane_spare 0.2
# Die to core, for the supply ring
set core_margin_x 40.32
set core_margin_y 41.58
set die_size {}
# The die keeps the side of the outline that the chip has (3,489.12 um)
# while the margins that its units need fit in it; the margins then share
# what is left, as above.
set die_least 3489.12

set site CoreSite
set row_height 3.78
set site_width 0.48
# No rows within this distance of a slice, to keep its edge pins reachable
set slice_halo 3.78

# Scan
# The top's own flops form two chains on scan_in[17:16] and scan_out[17:16].
set scan_ports {16 17}
set scan_enable scan_en
set scan_band 15.12
set lockup_latch {sg13g2_dllrq_1 RESET_B}
set tie_high {sg13g2_tiehi L_HI}
set scan_port_buffer sg13g2_buf_2
set scan_enable_buffer sg13g2_buf_8
set clock_port clk
# Scan flop of each plain flop
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Tracks, pitch and offset in um: x for vertical layers, y for horizontal ones
set track_pitches {
  Metal1 {0.48 0.42}
  Metal2 {0.48 0.42}
  Metal3 {0.48 0.42}
  Metal4 {0.48 0.42}
  Metal5 {0.48 0.42}
  TopMetal1 {2.28 2.28}
  TopMetal2 {4.0 4.0}
}

# Unit placement
# Each unit sits next to the pins it serves. A pattern names leaf instances
# by their hierarchical path in the flattened netlist, and an instance takes
# the last region whose pattern it matches.
set unit_regions {
  south {u_pair_link/*}
  hits {u_hit_input0/* u_hit_input1/* u_hit_gate/* u_hit_router/*}
  north {u_segment_merge/* u_segment_output/*}
  centre {u_clock_root.*}
  west {
    u_axi_regs/* u_config_bridge/*
    u_clock_root.u_axi_sync.* u_clock_root.axi_retime_n* u_clock_root.u_axi_select.*
  }
  phase {u_clock_root.axi_phase*}
  divider {u_clock_root.divider_out* u_clock_root.u_divider_buffer.* u_clock_root.u_axi_clock_select.*}
}
# Units that join a region only once the margins are sized. The crossing
# pins' registers and comparisons (3,086 um2 with scan flops in the
# floorplan of top_route_87) would widen the west margin by seven sites and
# the die with it, while the west margin's units fill 26.8% of it after
# routing (layout_figures_16).
set unsized_regions {
  west {u_crossing_pins/*}
}
# The crossing-number log has a region of its own (floorplan.tcl), this far
# from the core's west edge and this long, in um.
set log_cells {u_crossing_input/*}
set log_inset 10.0
set log_length 500.0
# The vertical channel holds only the router's second step and the last
# pipeline flops, each beside the slice pins that it drives. A pair of
# slices faces across the channel, so its pins stand at the same height.
set channel_regions {
  south_hits {u_slice0 u_slice1} {hit0_* hit1_*} {u_hit_router/*g_south*step2_*}
  south_middle {u_slice0 u_slice1} {crossing_number* rst_n} {}
  north_middle {u_slice2 u_slice3} {crossing_number* rst_n} {}
  north_hits {u_slice2 u_slice3} {hit0_* hit1_*} {u_hit_router/*g_north*step2_*}
}
# The AXI slave and the bridge may also use the horizontal channel's west
# arm, up to this distance from the vertical channel. In the narrow west
# margin alone they spread along the edge, and their own nets took a third
# of its vertical tracks next to the eastern slices' configuration chains.
set west_arm_clearance 100.0
# Length of the centre region along the vertical channel
set centre_length 200.0

# Clock tree
# The divider and the test clock select hang on the root, and the AXI clock
# runs back west to a subtree of its own over the AXI registers. Stages
# behind the tree read the constraints with the tree in place. The top's
# registers, the AXI registers included, are levelled to the slices' own
# insertion at the slow corner.
set clock_tree_stages {7_repair 8_global_route 9_detail_route 9_1_eco 9_2_eco 9_3_eco 10_finish}
if {[info exists ::env(STAGE)] && $::env(STAGE) in $clock_tree_stages} {
  set ::clock_tree_built 1
}
set divider_pattern {u_clock_root.divider_out*}
set divider_lockup scan_lockup_divider
set divider_buffer_cell u_clock_root.u_divider_buffer.u_cell
set clock_select_cell u_clock_root.u_axi_clock_select.u_cell
# Distance of the divider's column east of the array's centre, clear of the
# root buffer
set divider_offset 8.0
# Distance of the AXI branch's driver east of the test clock select. Beside
# the select, the branch climbed to TopMetal2 on the root net's TopMetal1
# track; the root net stepped round it and came within 2.47 um of it, where
# the rule asks 3.28 um (rule_spacing_9 on top_route_51). West of the
# select the root buffer fills the row and the driver stayed where it was
# (top_route_52). At 10 um the rule spacing passes (rule_spacing_11 on
# top_route_54), and at 20 um too (rule_spacing_12); at 14 um the route
# after repair came out a track over (top_route_53).
set axi_branch_offset 10.0
# In top_route_36 extraction put the top's registers 0.36 ns and the
# slices' registers 0.03 ns after the tree stage's aim at slow (2.41 and
# 2.08 ns against 2.05 ns), which left the skew with both levels at 0.68 ns.
# The top's registers are aimed earlier by about the difference.
set extraction_allowance 0.3

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_width_horizontal 0.3
set pin_width_vertical 0.3
set pin_depth 1.0
set pin_pitch [expr {8 * 0.42}]
# The hit pins stand this far from the core's east edge, under the
# south-east slice, next to their own region.
set hits_pin_inset 400.0
# The hits region is filled more loosely than the other margins: the east
# lane's chains start there, and hold repair pads every hit input.
set hits_utilization 0.4

# Power grid
set ring_layers {TopMetal1 TopMetal2}
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 4.0
set rail_width 0.44
set strap_layer_channel TopMetal1
# One narrow pair of straps in each channel: their via stacks down to the
# rails take the vertical tracks under them, and four wide straps took 40%
# of the vertical channel's tracks.
set strap_width_channel 3.0
set strap_pitch_channel 72.0
set strap_gap_channel 16.0
# The channel's straps repeat only over the array. A side margin narrower
# than the pitch could hold one net's strap alone, and its rails would then
# miss the other net, so each side margin has a pair of its own. It stands
# near the core's edge, clear of the east lane's repeaters at the margin's
# middle, whose legs climb to TopMetal2 and would otherwise detour round the
# straps. Their straps are as narrow as a TopVia2 down from the die's
# straps allows (0.9 um with 0.5 um of enclosure), since the via stacks
# down to the rails take the vertical tracks under them and these margins
# are sized by their tracks. At TopMetal1's least width, 1.64 um, no via
# joined them to TopMetal2, and the east lane's rails dropped 63 mV, fed
# only from the ring (top_route_37).
set strap_width_side 2.0
set side_inset 2.0
# Strap pairs that feed the horizontal channel's rails, and the stretch from
# the channel's west end that has none
set channel_feed_every 4
set bridge_feed_clear 720.0
set strap_layer_die TopMetal2
set strap_width_die 10.0
set strap_pitch_die 90.0

# East lane
# Nets between the south margin and the channel or the north margin run
# round by the east margin through repeaters at most this far apart.
set repeater_cell sg13g2_buf_8
set repeater_spacing 500.0
set chain_fanout 8
# Drives the leg across a slice on the upper metals
set leg_driver_cell sg13g2_buf_16
# Legs into the channel are drawn out from the slice's outer edge by this
# factor, which keeps the furthest clear of the horizontal channel.
set leg_stretch 1.75
# Distance of a leg's repeater in the channel from the slice's halo
set leg_inset 4.0
set buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Routing
# Long nets of the top run on the upper thin metals, so estimates take
# Metal4 and Metal5 in place of the two lowest layers. Signals route from
# Metal2 up: where the bridge's cells stand beside the slices' pins in the
# horizontal channel, the global route put short runs on Metal1 and
# overflowed its small share of tracks, which the cells' pins and rails
# take.
set routing_layers Metal2-TopMetal2
set estimate_layers {Metal4 Metal5}
# The top's clock subtrees span a whole margin. On the lower layers their
# wires came out 0.6 ns slower at global route than the tree was built for,
# so they keep to the layers that the estimates assume.
set clock_routing_layers Metal4-TopMetal2
# The margins are far less dense than a slice, so the lower layers keep
# more of their tracks than in the slice. The channels' mouths and the west
# end of the horizontal channel hold buses and few cells, and need the
# horizontal layers' tracks most: the west end came within two tracks of
# overflow with a tenth of Metal3 and a twentieth of Metal5 held back.
set layer_adjustments {Metal1 0.8 Metal2 0.2 Metal3 0.05 Metal4 0.1 Metal5 0.0 TopMetal1 0.05 TopMetal2 0.0}

# Repair and finishing
# Extraction read the long paths about 1.3 ns slower than the global route
# did, most of it in cells that repair had sized down for area while they
# had slack. Repair sizes nothing down and keeps a setup margin.
set setup_margin 0.3
set hold_margin 0.05
# Against the global route the repair keeps more in hand. Extraction read
# the long east-lane paths 0.9 ns slower, and the hit inputs' hold 0.15 ns
# shorter, than the global route's estimates did, and the sign-off corner's
# wires add about 0.2 ns more on those paths.
set routed_setup_margin 1.1
set routed_hold_margin 0.2
# The sign-off corner's wires loaded a few drivers 10% over their
# capacitance limit, so repair keeps that much in hand.
set capacitance_margin 15
set antenna_cell {sg13g2_antennanp A}
# The kit's antenna deck caps the metal of a whole net at 20,000 times its
# gate area, with a diode or without (rule Ant.e). A slice input gets a
# buffer beside its pin where its driver is so far off that the widest
# layer could bring its net within 30% of that cap.
set slice_input_ratio 14000
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Placement
# The bridge stands among the western slices' pins in the horizontal
# channel, where at 0.55 the routes after repair came out a track over
# capacity in four gcells. With the slices' views at sign-off's RC corners,
# the hit router's south step in the vertical channel came out 3 tracks
# over on Metal4 at 0.50 after the repair's hold buffers, in 50 passes and
# in 150 (top_route_47, top_route_48); at 0.45 the route after repair has
# no overflow (top_route_49). Wider padding at 0.50 also routed, with
# 0.15 ns less setup slack at sign-off (top_route_50).
set placement_density 0.45

# Spare islands
# Islands follow the registers along the margins and channels. In a strip
# of width w, islands at a spacing s along its middle leave a register at
# most s/2 + w/2 from one, so each strip's spacing is set from a budget of
# 225 um, which keeps 25 um of the 250 um rule for the island's own
# offset and legalization: 330 um in the channels and 321 um in the north
# and south margins. A gap of more than one spacing between registers
# along a strip starts a new run of islands. The top's islands carry half
# the slice's mix, since some 30 islands at the full mix would take about
# 5% of its cells.
set spare_budget 225.0
set spare_rows 3
set spare_flop sg13g2_sdfrbp_1
set spare_flops 2
set spare_mix {
  sg13g2_inv_2 2
  sg13g2_inv_4 1
  sg13g2_nand2_2 2
  sg13g2_nor2_2 2
  sg13g2_a21oi_2 1
  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1
  sg13g2_xor2_1 1
  sg13g2_mux2_2 1
  sg13g2_buf_4 1
  sg13g2_dlygate4sd3_1 1
}
set tie_low {sg13g2_tielo L_LO}

# Decaps
# One decap in five stays out as the reserve for ECO buffers and diodes.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_reserve 0.2
set layout_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*
}

# Settings read in every stage's session
proc apply_block_settings {} {
  set_dont_use $::layout_dont_use
  # Estimates at placement take the layers' own values at both corners;
  # the global route's estimates forecast extraction from the rules (see
  # global_route.tcl). Given as numbers and scaled per corner as sign-off
  # scales its extraction, the layers' values ended the layout tool's own
  # model of the layers and read the top's global route more hopeful: slow
  # setup +0.297 ns against +0.217 ns, and 1.17 ns of slew on a 3.2 mm bus
  # net against 1.64 ns, which extraction read at 4.24 ns
  # (estimate_corners_3, top_route_60).
  set_wire_rc -signal -layers $::estimate_layers
  set_wire_rc -clock -layers $::estimate_layers
  if {[llength [[block] getTrackGrids]] == 0} {
    return
  }
  set_routing_layers -signal $::routing_layers -clock $::clock_routing_layers
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# The east lane's nets are marked dont_touch in the database, which also
# refuses edits made on purpose. These lift the mark and set it again.
proc release_held_nets {} {
  set held {}
  foreach net [[block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  return $held
}

proc hold_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 1
  }
}
