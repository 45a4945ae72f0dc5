# Top power grid
#
# A TopMetal1 and TopMetal2 ring round the core, TopMetal2 straps over the
# whole die that land on the slices' TopMetal1 supply pins, and TopMetal1
# straps over the margins and channels that feed the top's Metal1 rails.

# Strap offsets from the slice array
# In the vertical channel the two nets' straps stand either side of the
# centre line, so that both reach the channel's rails and the centre line
# stays free for the clock trunk on the same layer. At their pitch no other
# strap falls into the channel.
set south_west [[block] findInst u_slice0]
set north_east [[block] findInst u_slice2]
set centre_x [expr {([microns [[$south_west getBBox] xMax]] + [microns [[$north_east getBBox] xMin]]) / 2}]
set centre_y [expr {([microns [[$south_west getBBox] yMax]] + [microns [[$north_east getBBox] yMin]]) / 2}]
set core [[block] getCoreArea]
set strap_x [expr {$centre_x - ($strap_gap_channel + $strap_width_channel) / 2 - [microns [$core xMin]]}]
set offset_channel [expr {fmod($strap_x, $strap_pitch_channel)}]
set strap_y [expr {$centre_y - $strap_pitch_die / 4 - [microns [$core yMin]]}]
set offset_die [expr {fmod($strap_y, $strap_pitch_die)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_die
add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_channel -width $strap_width_channel \
  -pitch $strap_pitch_channel -spacing [expr {$strap_gap_channel - $strap_width_channel}] \
  -offset $offset_channel -extend_to_core_ring
add_pdn_stripe -grid core -layer $strap_layer_die -width $strap_width_die \
  -pitch $strap_pitch_die -offset $offset_die -extend_to_core_ring
add_pdn_connect -grid core -layers [list Metal1 $strap_layer_channel]
add_pdn_connect -grid core -layers [list $strap_layer_channel $strap_layer_die]

# The slices bring their own grid up to TopMetal1, so only vias join them.
define_pdn_grid -name slice -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slice -layers [list $strap_layer_channel $strap_layer_die]

pdngen
