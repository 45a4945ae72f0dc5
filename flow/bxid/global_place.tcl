# Global placement, timed at the slow corner with ideal clocks

global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

# The regions have done their work once the units stand beside their pins.
# Repair buffers belong to no unit, and the legalizer would keep them out of
# every region, so the regions are removed before any repair.
foreach group [[block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[block] getRegions] {
  odb::dbRegion_destroy $region
}

# East lane
# Nets between the south margin and the vertical channel or the north
# margin would all climb the channel's south mouth, which the south slices'
# segments fill. They run instead along the south margin and up the east
# margin through repeaters, and reach the channel in one leg across a slice
# on TopMetal2. The repeaters and the nets they drive are marked dont_touch
# in the database, so that later repair never rebuffers them along the
# straight line through the mouth, nor sizes them down for area.

# Timing-driven placement buffers long nets along straight lines, some of
# them over the slices. Those buffers go first, and the chains are planned
# on the synthesized nets from legal positions.
set placement_buffers {}
foreach inst [[block] getInsts] {
  if {[string match *rebuffer* [$inst getName]] && [[$inst getMaster] getName] in $buffer_cells} {
    lappend placement_buffers [$inst getName]
  }
}
if {[llength $placement_buffers] > 0} {
  remove_buffers {*}$placement_buffers
}
detailed_placement

set south_west [[block] findInst u_slice0]
set north_east [[block] findInst u_slice2]
set array_x0 [microns [[$south_west getBBox] xMin]]
set array_y0 [microns [[$south_west getBBox] yMin]]
set array_x1 [microns [[$north_east getBBox] xMax]]
set array_y1 [microns [[$north_east getBBox] yMax]]
set lane_x [expr {($array_x1 + [microns [[[block] getCoreArea] xMax]]) / 2}]
set slice_width_top [microns [[$south_west getBBox] dx]]

proc term_centre {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The configuration buses of the eastern slices run along the horizontal
# channel from the bridge, which stands in the channel's west arm, and the
# repair below buffers them there. Release 1.1 took them round by the north
# and east margins, because its bridge stood in the west margin and the
# channel's west end could not take both pairs of slices' buses.

# Beyond the south margin: in the vertical channel or the north margin
proc beyond_south {point} {
  lassign $point x y
  return [expr {$y > $::array_y0 && ($y > $::array_y1 || ($x > $::array_x0 && $x < $::array_x1))}]
}

# Points along straight legs through the corners, at most step apart
proc leg_points {corners step} {
  set points {}
  lassign [lindex $corners 0] x0 y0
  foreach corner [lrange $corners 1 end] {
    lassign $corner x1 y1
    set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $step)))}]
    for {set i 1} {$i <= $count} {incr i} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $i / $count}] [expr {$y0 + ($y1 - $y0) * $i / $count}]]
    }
    lassign $corner x0 y0
  }
  return $points
}

# Corners from a point in the south margin to a point beyond it. A point in
# the north margin is reached along that margin. A point in the channel is
# reached from the east margin in one leg across the slice, since no
# repeater can stand there.
proc lane_corners {south far} {
  lassign $south x0 y0
  lassign $far x1 y1
  if {$y1 > $::array_y1} {
    return [list $south [list $::lane_x $y0] [list $::lane_x $y1] $far]
  }
  return [list $south [list $::lane_x $y0] [list $::lane_x $y1]]
}

# Legs into the channel
# The router's second step stands in the channel beside the slices' hit
# pins, a few hundred microns from the mouths, and its legs packed
# TopMetal2 over the slice there: those that found no track ran round by
# the south margin and through the channel's mouth. Each leg is drawn out
# from the slice's outer edge by leg_stretch, so that the legs cover most of
# the slice's height, and a repeater at the leg's height joins it to the
# channel's cells. The repeater stands at the channel's east side, where
# the leg comes in, clear of the strap pair at the channel's centre.
proc leg_end {point} {
  lassign $point x y
  set x [expr {$::array_x0 + $::slice_width_top + $::vertical_channel - $::slice_halo - $::leg_inset}]
  if {$y < ($::array_y0 + $::array_y1) / 2} {
    set y [expr {$::array_y0 + ($y - $::array_y0) * $::leg_stretch}]
  } else {
    set y [expr {$::array_y1 - ($::array_y1 - $y) * $::leg_stretch}]
  }
  return [list $x $y]
}

# Repeaters at the points, placed from the loads back to the driver
set chained 0
set repeaters 0
set longest_chain 0
proc chain_repeaters {points targets strong} {
  global repeater_cell leg_driver_cell chained repeaters
  set chain {}
  set pins [lmap iterm $targets {string cat [[$iterm getInst] getName] / \
    [string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]}]
  foreach point [lreverse $points] {
    set cell [expr {$point eq $strong ? $leg_driver_cell : $repeater_cell}]
    set repeater [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
      -location $point -buffer_name east_lane -net_name east_lane]
    set pins [list "[get_full_name $repeater]/A"]
    lappend chain [[block] findInst [get_full_name $repeater]]
  }
  foreach inst $chain {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
  incr repeaters [llength $chain]
  incr chained
  set ::longest_chain [expr {max($::longest_chain, [llength $chain])}]
}

foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > $chain_fanout} {
    continue
  }
  set driver {}
  set loads {}
  set block_pin 0
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set block_pin 1
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  set driver_point [term_centre $driver]

  if {$block_pin} {
    continue
  }

  set far {}
  set south {}
  foreach load $loads {
    set point [term_centre $load]
    if {[beyond_south $point]} {
      lappend far $load
    } elseif {[lindex $point 1] < $array_y0} {
      lappend south $load
    }
  }

  # Points in order from the driver, and the one whose repeater drives the
  # leg across a slice
  if {[lindex $driver_point 1] < $array_y0 && [llength $far] > 0} {
    set far_point [term_centre [lindex $far 0]]
    set strong {}
    if {[lindex $far_point 1] > $array_y1} {
      set points [leg_points [lane_corners $driver_point $far_point] $repeater_spacing]
      set points [lrange $points 0 end-1]
    } else {
      set leg_end [leg_end $far_point]
      set points [leg_points [lane_corners $driver_point $leg_end] $repeater_spacing]
      set strong [lindex $points end]
      lappend points $leg_end
    }
    set targets $far
  } elseif {[beyond_south $driver_point] && [llength $south] > 0} {
    set strong {}
    if {[lindex $driver_point 1] > $array_y1} {
      set points [lreverse [leg_points [lane_corners [term_centre [lindex $south 0]] $driver_point] \
        $repeater_spacing]]
      set points [lrange $points 1 end]
    } else {
      set leg_end [leg_end $driver_point]
      set points [lreverse [leg_points [lane_corners [term_centre [lindex $south 0]] $leg_end] \
        $repeater_spacing]]
      set points [linsert $points 0 $leg_end]
      set strong $leg_end
    }
    set targets $south
  } else {
    continue
  }

  chain_repeaters $points $targets $strong
}
puts "east lane: $chained nets through $repeaters repeaters, at most $longest_chain on a net"

# Port buffers and long nets
# The top's nets run up to a die side, and the reset fans out to every
# register, so the estimate means little before they are buffered.
estimate_parasitics -placement
buffer_ports
repair_design
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
