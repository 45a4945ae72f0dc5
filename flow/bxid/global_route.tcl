# Antenna cells, global route, the channels' track use, filler cells

# Antenna cells at the slices
# A diode beside every slice input and every gate that a slice drives,
# and a buffer beside a slice input with a far driver, all before the first
# route so that the router joins them on low metal
source flow/lib/slice_antennas.tcl
place_slice_antennas $antenna_cell $buffer_cells $slice_input_ratio

# Global route
# The stage stops on any overflow in the router's own final count, which
# detailed routing would only carry forward as shorts.
proc total_overflow {text} {
  set totals [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text]
  if {[llength $totals] == 0} {
    error "the global route printed no congestion total"
  }
  return [lindex $totals end]
}

proc checked_global_route {args} {
  utl::redirectStringBegin
  set failed [catch {global_route -verbose {*}$args} message]
  set output [utl::redirectStringEnd]
  puts $output
  if {$failed} {
    error $message
  }
  set overflow [total_overflow $output]
  if {$overflow > 0} {
    error "global route overflows by $overflow tracks"
  }
}

# South-east corner of the margins
# The east lane turns north there, past slice 1's corner, and its repeaters'
# pins crowd Metal1. On the rebuilt slice's views one gcell edge there stayed
# a track over Metal1's adjusted capacity, with the real tracks free, so the
# corner keeps more of Metal1.
set corner_slice [[[block] findInst u_slice1] getBBox]
set die [[block] getDieArea]
set corner_reach 50.0
set_global_routing_region_adjustment [list \
  [expr {[microns [$corner_slice xMax]] - $corner_reach}] [microns [$die yMin]] \
  [microns [$die xMax]] [expr {[microns [$corner_slice yMin]] + $corner_reach}]] \
  -layer Metal1 -adjustment 0.6

set_propagated_clock [all_clocks]
checked_global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt
estimate_parasitics -global_routing

# Channel track use
# Counts the nets whose route guides cross a cut across each channel, by
# layer, against the tracks that the channel offers on that layer.
set south_west [[block] findInst u_slice0]
set north_east [[block] findInst u_slice2]
set x0 [[$south_west getBBox] xMax]
set x1 [[$north_east getBBox] xMin]
set y0 [[$south_west getBBox] yMax]
set y1 [[$north_east getBBox] yMin]
set bottom [[$south_west getBBox] yMin]
set top [[$north_east getBBox] yMax]

# Cuts: the vertical channel just inside each mouth and halfway to the
# centre, and the horizontal channel just inside each end
set mouth [dbu 20.0]
set cuts [list \
  vertical_south_mouth VERTICAL [expr {$bottom + $mouth}] \
  vertical_south VERTICAL [expr {($bottom + $y0) / 2}] \
  vertical_north VERTICAL [expr {($y1 + $top) / 2}] \
  vertical_north_mouth VERTICAL [expr {$top - $mouth}] \
  horizontal_west_end HORIZONTAL [expr {[[$south_west getBBox] xMin] + $mouth}] \
  horizontal_east_end HORIZONTAL [expr {[[$north_east getBBox] xMax] - $mouth}]]

set report [open $::env(OUT_DIR)/channels.rpt w]
puts $report [format "%-22s %-10s %6s %6s %6s" cut layer nets tracks use]
foreach {cut direction position} $cuts {
  set counts {}
  foreach net [[block] getNets] {
    set layers {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getDirection] ne $direction} {
        continue
      }
      set box [$guide getBox]
      if {$direction eq "VERTICAL"} {
        set across [expr {[$box yMin] <= $position && [$box yMax] >= $position &&
                          [$box xMax] > $x0 && [$box xMin] < $x1}]
      } else {
        set across [expr {[$box xMin] <= $position && [$box xMax] >= $position &&
                          [$box yMax] > $y0 && [$box yMin] < $y1}]
      }
      if {$across} {
        dict set layers [$layer getName] 1
      }
    }
    foreach layer [dict keys $layers] {
      dict incr counts $layer
    }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne $direction} {
      continue
    }
    set name [$layer getName]
    set width [expr {$direction eq "VERTICAL" ? $x1 - $x0 : $y1 - $y0}]
    set tracks [expr {int($width / [$layer getPitch])}]
    set nets [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    puts $report [format "%-22s %-10s %6d %6d %5.0f%%" $cut $name $nets $tracks [expr {100.0 * $nets / $tracks}]]
  }
}
close $report
set channel [open $::env(OUT_DIR)/channels.rpt]
puts [read $channel]
close $channel

# Repair against the global route, rerouting only what changes
global_route -start_incremental
repair_design -cap_margin $capacitance_margin
repair_timing -setup -skip_pin_swap -skip_size_down -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental

# The repair's own reroute of its few thousand hold buffers left a handful
# of single-track overflows, which a fresh route of the whole top clears.
checked_global_route -congestion_report_file $::env(OUT_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Antenna repair on the global route, rerouting only what changes
global_route -start_incremental
repair_antennas [lindex $antenna_cell 0] -ratio_margin 30
detailed_placement
checked_global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_antenna.rpt
check_antennas -report_file $::env(OUT_DIR)/antenna_global.rpt

# Filler cells go in before detailed routing, without decaps
filler_placement $filler_cells
check_placement -verbose
global_connect
require_supplies
estimate_parasitics -global_routing
require_constrained

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
