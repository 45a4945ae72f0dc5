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

# Spare islands
# The strips round and between the slices, each with its length along x
# or y, and the square where the channels cross, which holds the clock
# root's registers. Runs of registers along a strip, as global placement
# left them, get islands at the strip's spacing on its middle line.
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set north_west [[block] findInst u_slice3]
set south_east [[block] findInst u_slice1]
set west_x1 [microns [[$south_east getBBox] xMax]]
set channel_x0 [microns [[$south_west getBBox] xMax]]
set channel_x1 [microns [[$south_east getBBox] xMin]]
set channel_y0 [microns [[$south_west getBBox] yMax]]
set channel_y1 [microns [[$north_west getBBox] yMin]]
set strips [list \
  south         [list $core_x0 $core_y0 $core_x1 $array_y0 x] \
  north         [list $core_x0 $array_y1 $core_x1 $core_y1 x] \
  west          [list $core_x0 $array_y0 $array_x0 $array_y1 y] \
  east          [list $west_x1 $array_y0 $core_x1 $array_y1 y] \
  channel_south [list $channel_x0 $array_y0 $channel_x1 $channel_y0 y] \
  channel_north [list $channel_x0 $channel_y1 $channel_x1 $array_y1 y] \
  channel_west  [list $array_x0 $channel_y0 $channel_x0 $channel_y1 x] \
  channel_east  [list $channel_x1 $channel_y0 $west_x1 $channel_y1 x] \
  crossing      [list $channel_x0 $channel_y0 $channel_x1 $channel_y1 x]]

# Registers, and those of the AXI clock, whose net leaves the test clock
# select and may pass a clock gate
proc register_cells {} {
  set registers {}
  foreach inst [[block] getInsts] {
    if {[regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}
set axi_net [[[[block] findInst $clock_select_cell] findITerm X] getNet]
set axi_points {}
set axi_nets [list $axi_net]
while {[llength $axi_nets] > 0} {
  set net [lindex $axi_nets 0]
  set axi_nets [lrange $axi_nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      lappend axi_nets [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]]} {
      lappend axi_points [center_of $inst]
    }
  }
}

proc near_axi_registers {x y} {
  foreach point $::axi_points {
    lassign $point axi_x axi_y
    if {abs($axi_x - $x) + abs($axi_y - $y) <= 250.0} {
      return 1
    }
  }
  return 0
}

collect_island_obstacles
set registers [register_cells]
set island_count 0
foreach {strip box} $strips {
  lassign $box x0 y0 x1 y1 axis
  set positions {}
  foreach inst $registers {
    lassign [center_of $inst] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend positions [expr {$axis eq "x" ? $x : $y}]
    }
  }
  if {[llength $positions] == 0} {
    puts "spares: no registers in the strip $strip"
    continue
  }
  set width [expr {$axis eq "x" ? $y1 - $y0 : $x1 - $x0}]
  set spacing [expr {2 * ($spare_budget - $width / 2)}]
  set middle [expr {$axis eq "x" ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]

  # Runs of registers
  set positions [lsort -real $positions]
  set runs {}
  set start [lindex $positions 0]
  set previous $start
  foreach position [lrange $positions 1 end] {
    if {$position - $previous > $spacing} {
      lappend runs [list $start $previous]
      set start $position
    }
    set previous $position
  }
  lappend runs [list $start $previous]

  set index 0
  foreach run $runs {
    lassign $run from to
    set count [expr {max(1, int(ceil(($to - $from) / $spacing)))}]
    set pitch [expr {($to - $from) / $count}]
    for {set step 0} {$step < $count} {incr step} {
      set along [expr {$from + ($step + 0.5) * $pitch}]
      lassign [expr {$axis eq "x" ? [list $along $middle] : [list $middle $along]}] x y
      set flops {}
      for {set flop 0} {$flop < $spare_flops} {incr flop} {
        if {$flop % 2 == 1 && [near_axi_registers $x $y]} {
          lappend flops $axi_net
        } else {
          lappend flops [port_net $clock_port]
        }
      }
      set placed [place_island $strip$index $x $y $spare_mix $spare_flop $flops [port_net $scan_enable] \
        $tie_low $tie_high $spare_rows 40.0]
      if {$placed == 0} {
        error [format "spares: no place for island %s%d near (%.1f, %.1f)" $strip $index $x $y]
      }
      puts [format "spares: island %s%d at (%.1f, %.1f), %d cells%s" $strip $index $x $y $placed \
        [expr {[lsearch $flops $axi_net] >= 0 ? ", AXI flops" : ""}]]
      incr index
      incr island_count
    }
  }
}
puts "spares: $island_count islands"
