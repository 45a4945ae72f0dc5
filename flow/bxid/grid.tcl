# Top power grid
#
# A TopMetal1 and TopMetal2 ring round the core, TopMetal2 straps over the
# whole die that land on the slices' TopMetal1 supply pins, and TopMetal1
# straps over the margins and channels that feed the top's Metal1 rails.

# Strap offsets from the slice array
# In the vertical channel the two nets' straps stand either side of the
# centre line, so that both reach the channel's rails and the centre line
# stays free for the clock trunk on the same layer. At their pitch no other
# strap falls into the channel. The pairs repeat over the array only, and
# each side margin gets a pair near the core's edge.
set south_west [[block] findInst u_slice0]
set north_east [[block] findInst u_slice2]
set array_x0 [microns [[$south_west getBBox] xMin]]
set array_x1 [microns [[$north_east getBBox] xMax]]
set centre_x [expr {([microns [[$south_west getBBox] xMax]] + [microns [[$north_east getBBox] xMin]]) / 2}]
set centre_y [expr {([microns [[$south_west getBBox] yMax]] + [microns [[$north_east getBBox] yMin]]) / 2}]
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set pair_half [expr {($strap_gap_channel + $strap_width_channel) / 2}]
set pairs_west [expr {int(floor(($centre_x - $array_x0 - $pair_half) / $strap_pitch_channel))}]
set pairs_east [expr {int(floor(($array_x1 - $centre_x - $pair_half) / $strap_pitch_channel))}]
set offset_channel [expr {$centre_x - $pair_half - $pairs_west * $strap_pitch_channel - $core_x0}]
set pairs_channel [expr {$pairs_west + $pairs_east + 1}]
set side_half [expr {($strap_gap_channel + $strap_width_side) / 2}]
set side_pair [expr {$strap_gap_channel + $strap_width_side}]
set offset_west $side_inset
set offset_east [expr {$core_x1 - $side_inset - $side_pair - $core_x0}]
set strap_y [expr {$centre_y - $strap_pitch_die / 4 - [microns [$core yMin]]}]
set offset_die [expr {fmod($strap_y, $strap_pitch_die)}]
puts [format "grid: %d strap pairs over the array, side pairs at %.2f and %.2f um" \
  $pairs_channel [expr {$core_x0 + $offset_west + $side_half}] [expr {$core_x0 + $offset_east + $side_half}]]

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
  -offset $offset_channel -number_of_straps $pairs_channel -extend_to_core_ring
foreach offset [list $offset_west $offset_east] {
  add_pdn_stripe -grid core -layer $strap_layer_channel -width $strap_width_side \
    -pitch $strap_pitch_channel -spacing [expr {$strap_gap_channel - $strap_width_side}] \
    -offset $offset -number_of_straps 1 -extend_to_core_ring
}
add_pdn_stripe -grid core -layer $strap_layer_die -width $strap_width_die \
  -pitch $strap_pitch_die -offset $offset_die -extend_to_core_ring
add_pdn_connect -grid core -layers [list Metal1 $strap_layer_channel]
add_pdn_connect -grid core -layers [list $strap_layer_channel $strap_layer_die]

# The slices bring their own grid up to TopMetal1, so only vias join them.
define_pdn_grid -name slice -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slice -layers [list $strap_layer_channel $strap_layer_die]

pdngen

# Horizontal channel
# Each strap pair drops a via stack to every rail it crosses, and under a
# strap those stacks take about a third of the Metal3 and Metal5 tracks.
# Across the horizontal channel, which carries the configuration buses,
# that left the global route over capacity at every strap column from the
# western slices' pins to the bridge. There the stacks stay at every fourth
# pair only, the vertical channel's among them. From the west end to a
# little beyond the bridge, where the channel is busiest, every pair keeps
# the stacks to every other rail of its net, in turn, so that each column
# loses half as many tracks and each rail is still fed every 144 um. With
# one pair feeding that stretch the bridge's rails, fed 820 um apart,
# dropped 25 mV against the top's share of 12 mV (top_route_38).
set bridge_x0 [expr {$array_x0 + $bridge_feed_clear}]
set core_y0 [microns [$core yMin]]
set channel_y0 [microns [[$south_west getBBox] yMax]]
set channel_y1 [microns [[$north_east getBBox] yMin]]
set removed 0
foreach net_name {VDD VSS} {
  foreach wire [[[block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      # The stacks' own vias and the fill patches that pdngen adds to them
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getTopLayer] getName] eq $strap_layer_die} {
          continue
        }
      } elseif {[$box getWireShapeType] ne "DRCFILL"} {
        continue
      }
      set rect [$box getBox]
      set x [microns [expr {([$rect xMin] + [$rect xMax]) / 2}]]
      set y [microns [expr {([$rect yMin] + [$rect yMax]) / 2}]]
      if {$y < $channel_y0 || $y > $channel_y1 || $x < $array_x0 || $x > $array_x1} {
        continue
      }
      set pair [expr {round(($x - $centre_x + $pair_half - $strap_gap_channel / 2) / $strap_pitch_channel)}]
      set rail [expr {round(($y - $core_y0) / $row_height)}]
      if {$x < $bridge_x0 ? ($rail / 2 + $pair) % 2 != 0 : $pair % $channel_feed_every != 0} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "grid: $removed via and fill shapes removed from the horizontal channel"
