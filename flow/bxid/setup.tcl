# bxid top-level layout settings, by stage

# Outline
# The slices stand in a 2x2 array of mirrored copies. The margin ring around
# them is sized from the top's own cell area at the margin utilization, and
# the die is then made square by widening the margins that have room to give.
set slice_master bxid_slice
set vertical_channel 60.0
set horizontal_channel 56.70
set margin_utilization 0.50
set margin_least 40.0
# A margin's units gather near their pins and the channel mouths, so each
# margin is sized for its logic over this share of its edge.
set margin_span 0.4
# Die to core, for the supply ring
set core_margin_x 40.32
set core_margin_y 41.58
set die_size {}

set site CoreSite
set row_height 3.78
set site_width 0.48
# No rows within this distance of a slice, to keep its edge pins reachable
set slice_halo 3.78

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
  south {u_hit_input0/* u_hit_input1/* u_pair_link/* u_hit_router/*}
  north {u_segment_merge/* u_segment_output/*}
  west {u_axi_regs/* u_config_bridge/* u_crossing_input/pin_crossing*}
  centre {u_clock_root.*}
  phase {u_clock_root.axi_phase*}
}
# The vertical channel holds only the router's second step and the last
# pipeline flops, each beside the slice pins that it drives. A pair of
# slices faces across the channel, so its pins stand at the same height.
set channel_regions {
  south_hits {u_slice0 u_slice1} {hit0_* hit1_*} {u_hit_router/*g_south*u_step2/*}
  south_middle {u_slice0 u_slice1} {crossing_number* rst_n} {}
  north_middle {u_slice2 u_slice3} {crossing_number* rst_n} {}
  north_hits {u_slice2 u_slice3} {hit0_* hit1_*} {u_hit_router/*g_north*u_step2/*}
}
# Length of the centre region along the vertical channel
set centre_length 200.0

# Clock tree
# The divider's output flop hangs on the root, and the test clock select's
# output carries the AXI clock. Stages behind the tree read the constraints
# with the tree in place.
set clock_tree_stages {7_global_route}
if {[info exists ::env(STAGE)] && $::env(STAGE) in $clock_tree_stages} {
  set ::clock_tree_built 1
}
set divider_pattern {u_clock_root.divider_out*}
set clock_select_cell u_clock_root.u_axi_clock_select.u_cell

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_width_horizontal 0.3
set pin_width_vertical 0.3
set pin_depth 1.0
set pin_pitch [expr {8 * 0.42}]

# Power grid
set ring_layers {TopMetal1 TopMetal2}
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 4.0
set rail_width 0.44
set strap_layer_channel TopMetal1
set strap_width_channel 6.0
set strap_pitch_channel 36.0
set strap_layer_die TopMetal2
set strap_width_die 10.0
set strap_pitch_die 90.0

# Routing
# Long nets of the top run on the upper thin metals, so estimates take
# Metal4 and Metal5 in place of the two lowest layers.
set routing_layers Metal1-TopMetal2
set estimate_layers {Metal4 Metal5}
# The margins are far less dense than a slice, so the lower layers keep
# more of their tracks than in the slice.
set layer_adjustments {Metal1 0.8 Metal2 0.25 Metal3 0.25 Metal4 0.1 Metal5 0.1 TopMetal1 0.05 TopMetal2 0.05}

# Placement
set placement_density 0.55
set layout_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*
}

# Settings read in every stage's session
proc apply_block_settings {} {
  set_dont_use $::layout_dont_use
  set_wire_rc -signal -layers $::estimate_layers
  if {[llength [[block] getTrackGrids]] == 0} {
    return
  }
  set_routing_layers -signal $::routing_layers -clock $::routing_layers
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
