# Slice pins on the two edges that face the channels
#
# East edge, facing the vertical channel, from the south: segments, hits,
# clock and reset at the midpoint, crossing number, then the row link.
# North edge, facing the horizontal channel, from the west: configuration
# bus and alert, column link, then strap and test pins. Each link's in and
# out pins are interleaved bit by bit, so that a mirrored neighbour's pins
# of the same name face them across the channel.

set die [[block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set track_y [lindex [dict get $track_pitches $pin_layer_horizontal] 1]
set track_x [lindex [dict get $track_pitches $pin_layer_vertical] 0]

# East edge
set middle [on_track [expr {$die_height / 2}] $track_y [expr {$track_y / 2}]]
set position [on_track 60.0 $track_y [expr {$track_y / 2}]]
set position [place_pin_row [ordered_ports seg_valid seg_ready seg_marker seg_data*] east $position $pin_pitch_east]
set position [expr {$position + 4 * $pin_pitch_east}]
set position [place_pin_row [ordered_ports hit0_valid hit0_ready hit0_data*] east $position $pin_pitch_east]
set position [place_pin_row [ordered_ports hit1_valid hit1_ready hit1_data*] east $position $pin_pitch_east]
if {$position > $middle - 4 * $pin_pitch_east} {
  error "east pins south of the clock overrun the midpoint"
}
place_pin_row clk east $middle $pin_pitch_east
set position [place_pin_row rst_n east [expr {$middle + 4 * $pin_pitch_east}] $pin_pitch_east]
set position [place_pin_row [ordered_ports crossing_number*] east [expr {$position + 2 * $pin_pitch_east}] $pin_pitch_east]
set position [expr {$position + 4 * $pin_pitch_east}]
set row_link [concat \
  [interleave [ordered_ports row_in_valid*] [ordered_ports row_out_valid*]] \
  [interleave [ordered_ports row_in_data*] [ordered_ports row_out_data*]]]
set position [place_pin_row $row_link east $position $pin_pitch_east]
if {$position > $die_height - 20.0} {
  error "east pins overrun the edge"
}

# North edge
set position [on_track 40.0 $track_x [expr {$track_x / 2}]]
set configuration [ordered_ports cfg_req_valid cfg_req_ready cfg_req_write cfg_req_addr* cfg_req_wdata* \
  cfg_rsp_valid cfg_rsp_error cfg_rsp_rdata* alert]
set position [place_pin_row $configuration north $position $pin_pitch_north]
set position [expr {$position + 8 * $pin_pitch_north}]
set column_link [concat \
  [interleave [ordered_ports col_in_valid*] [ordered_ports col_out_valid*]] \
  [interleave [ordered_ports col_in_data*] [ordered_ports col_out_data*]]]
set position [place_pin_row $column_link north $position $pin_pitch_north]
set position [expr {$position + 8 * $pin_pitch_north}]
set test [concat [ordered_ports slice_index* test_mode scan_en] \
  [interleave [ordered_ports scan_in*] [ordered_ports scan_out*]]]
set position [place_pin_row $test north $position $pin_pitch_north]
if {$position > $die_width - 20.0} {
  error "north pins overrun the edge"
}

foreach bterm [[block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
