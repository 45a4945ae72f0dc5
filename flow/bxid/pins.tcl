# Top pins
#
# Hits enter on the south edge under the south-east slice, and segments
# leave on the north edge at the mouth of the vertical channel. The clock,
# resets, crossing number and AXI4-Lite use the west edge, with the clock at
# the horizontal channel so that its trunk runs straight to the root. Scan
# uses the east edge.

set track_y [lindex [dict get $track_pitches $pin_layer_horizontal] 1]
set track_x [lindex [dict get $track_pitches $pin_layer_vertical] 0]

# Centre of the slice array, from the slices' own placement
set south_west [[block] findInst u_slice0]
set north_east [[block] findInst u_slice2]
set centre_x [expr {([microns [[$south_west getBBox] xMax]] + [microns [[$north_east getBBox] xMin]]) / 2}]
set centre_y [expr {([microns [[$south_west getBBox] yMax]] + [microns [[$north_east getBBox] yMin]]) / 2}]

# A row of pins centred on a position
proc centred_row {names edge centre track} {
  set start [expr {$centre - ([llength $names] - 1) * $::pin_pitch / 2}]
  return [place_pin_row $names $edge [on_track $start $track [expr {$track / 2}]] $::pin_pitch]
}

# South and north
set hits [ordered_ports hit0_valid hit0_ready hit0_data* hit1_valid hit1_ready hit1_data*]
set hits_x [expr {[microns [[[block] getCoreArea] xMax]] - $hits_pin_inset}]
centred_row $hits south $hits_x $track_x
set segments [ordered_ports seg_valid seg_ready seg_data*]
centred_row $segments north $centre_x $track_x

# West
set clock_y [on_track $centre_y $track_y [expr {$track_y / 2}]]
place_pin_row clk west $clock_y $pin_pitch
set below [concat \
  [ordered_ports s_axi_aw* s_axi_w* s_axi_b*] \
  [ordered_ports irq axi_rst_n rst_n axi_phase]]
set start [expr {$clock_y - ([llength $below] + 1) * $pin_pitch}]
place_pin_row $below west $start $pin_pitch
set above [concat [ordered_ports crossing_number*] [ordered_ports s_axi_ar* s_axi_r*]]
place_pin_row $above west [expr {$clock_y + 2 * $pin_pitch}] $pin_pitch

# East
set test [concat [ordered_ports scan_en test_mode] \
  [interleave [ordered_ports scan_in*] [ordered_ports scan_out*]]]
centred_row $test east $centre_y $track_y

foreach bterm [[block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# The axi_phase flop stands beside its pin, so that the port timing sees
# one short wire.
set phase_pin [lindex [[[block] findBTerm axi_phase] getBPins] 0]
set phase_y [microns [[$phase_pin getBBox] yMin]]
set row_y [expr {$core_margin_y + floor(($phase_y - $core_margin_y) / $row_height) * $row_height}]
set phase_x [expr {$core_margin_x + 2 * $site_width}]
proc row_orientation {x y} {
  set orientation R0
  foreach row [[block] getRows] {
    if {[[$row getBBox] yMin] == [dbu $y] && [[$row getBBox] xMin] <= [dbu $x]} {
      set orientation [$row getOrient]
    }
  }
  return $orientation
}
set placed 0
foreach inst [[block] getInsts] {
  foreach pattern [dict get $unit_regions phase] {
    if {[string match $pattern [$inst getName]]} {
      place_inst -name [$inst getName] -location [list $phase_x $row_y] \
        -orientation [row_orientation $phase_x $row_y] -status FIRM
      incr placed
    }
  }
}
if {$placed != 1} {
  error "expected one axi_phase flop, found $placed"
}

# The divider, its clock buffer and the test clock select stand at the
# root of the clock tree, in a column just east of the array's centre.
set divider_x [expr {$core_margin_x + round(($centre_x + $divider_offset - $core_margin_x) / $site_width) * $site_width}]
set divider_row_y [expr {$core_margin_y + floor(($centre_y - $core_margin_y) / $row_height) * $row_height}]
set placed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[string match $divider_pattern $name] || $name in [list $divider_buffer_cell $clock_select_cell]} {
    set y [expr {$divider_row_y + $placed * $row_height}]
    place_inst -name $name -location [list $divider_x $y] -orientation [row_orientation $divider_x $y] \
      -status FIRM
    incr placed
  }
}
if {$placed != 3} {
  error "expected the divider, its buffer and the clock select, found $placed"
}
