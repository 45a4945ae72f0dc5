# bxid_slice layout settings, by stage

# Outline
# The outline was sized from the synthesized cell area with scan flops at
# the target utilization, over the core left beside the SRAM stack and its
# halos, and is frozen with the RTL at the size that gave (62,469 cells).
set target_utilization 0.54
set aspect_ratio 1.05
# Margins between die and core, on the site grid (x) and the rows (y)
set core_margin_x 10.08
set core_margin_y 11.34
set die_size {1618.56 1546.02}

set site CoreSite
set row_height 3.78
set site_width 0.48

# Scan flop of each plain flop
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Routing tracks in um, {x y}, on the cells' grid rather than the LEF's
# pitches, which miss it. The top metals keep the LEF's tracks.
set track_pitches {
  Metal1 {0.48 0.42}
  Metal2 {0.48 0.42}
  Metal3 {0.48 0.42}
  Metal4 {0.48 0.42}
  Metal5 {0.48 0.42}
}

# SRAM stack
set hit_buffer_master RM_IHPSG13_2P_256x32_c2_bm_bist
set table_master RM_IHPSG13_2P_256x16_c2_bm_bist
set macro_halo 40.0
# Rows between the two hit buffers hold the ingest and ECC logic.
set pin_channel 120.96
# The inner hit buffer and the table stand back to back, with no pins between them.
set back_gap 18.9

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_width_horizontal 0.3
set pin_width_vertical 0.3
set pin_depth 1.0
set pin_pitch_east [expr {4 * 0.42}]
set pin_pitch_north [expr {4 * 0.48}]

# Power grid
set rail_width 0.44
# Metal5 runs along the rails, so its straps lie between two rails, on a
# pitch of whole rows. Else they block the rails' vias up to TopMetal1.
set strap_layer_low Metal5
set strap_width_low 1.6
set strap_pitch_low [expr {14 * $row_height}]
set strap_offset_low [expr {6 * $row_height + 1.5}]
set strap_layer_high TopMetal1
set strap_width_high 4.0
set strap_pitch_high 75.0
set macro_strap_pitch 20.0

# Scan
set scan_chains 4
set scan_enable scan_en
set clock_gate_cell sg13g2_slgcp_1
set lockup_latch {sg13g2_dllrq_1 RESET_B}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set scan_band 15.12

# Routing
set routing_layers Metal1-Metal5
set layer_adjustments {Metal1 0.8 Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Placement
set placement_density 0.68

# Spare islands
# A 7 by 7 grid over the core leaves every point within half a pitch in x
# plus half in y of an island centre (223 um), under the 250 um rule with
# room for legalization. An island whose place is blocked by the SRAM stack
# moves to the nearest free place within half a pitch, which takes the
# three of the south row into the pin channel's band of rows between the
# hit buffers, or else is left out.
set spare_grid {7 7}
set spare_rows 4
set spare_flop sg13g2_sdfrbp_1
set spare_flops 4
set spare_mix {
  sg13g2_inv_2 4
  sg13g2_inv_4 2
  sg13g2_nand2_2 4
  sg13g2_nor2_2 4
  sg13g2_a21oi_2 2
  sg13g2_o21ai_1 2
  sg13g2_a22oi_1 2
  sg13g2_xor2_1 1
  sg13g2_xnor2_1 1
  sg13g2_mux2_2 2
  sg13g2_buf_4 2
  sg13g2_dlygate4sd3_1 2
}

# Repair
# Hold is repaired with some margin, since flat timing reads a few ps worse
set hold_margin 0.05
# The routed ECO's setup margin, and the scan flops that it may size up to
set eco_setup_margin 0.05
set eco_flop_sizes {sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2}
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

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
  if {[llength [[block] getTrackGrids]] == 0} {
    return
  }
  set_routing_layers -signal $::routing_layers -clock $::routing_layers
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
