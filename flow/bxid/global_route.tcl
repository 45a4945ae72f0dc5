# Antenna cells, global route, the channels' track use, filler cells

# Antenna cells at the slices
# A diode beside every slice input and every gate that a slice drives,
# and a buffer beside a slice input with a far driver, all before the first
# route so that the router joins them on low metal
source flow/lib/slice_antennas.tcl
place_slice_antennas $antenna_cell $buffer_cells $slice_input_ratio

# TopMetal2 west of the straps
# The die-wide TopMetal2 straps end about 11 um short of the die's west
# edge. The clock trunk once routed round their ends through that gap, and
# its corner came 3.999 um from a strap's corner against its rule's
# 4.000 um (rule_spacing_16). The gap is closed to signal routing on that
# layer, so a route north or south past the straps changes layer instead.
set strap_layer [[ord::get_db_tech] findLayer $strap_layer_die]
set strap_west {}
foreach net [[block] getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] eq $strap_layer && [$shape getDX] > [$shape getDY]} {
        set strap_west [expr {$strap_west eq "" ? [$shape xMin] : min($strap_west, [$shape xMin])}]
      }
    }
  }
}
if {$strap_west eq ""} {
  error "no $strap_layer_die straps found"
}
set core [[block] getCoreArea]
set die [[block] getDieArea]
odb::dbObstruction_create [block] $strap_layer [$die xMin] [$core yMin] [expr {$strap_west - [dbu 0.5]}] [$core yMax]
puts [format "global route: %s closed west of %.2f um" $strap_layer_die [microns $strap_west]]

# Global route
# The first route serves the repair's estimates. It writes the track use of
# the channels and margins and prints its overflow. The routes after the
# repair print theirs too, and the detailed route's violation count and
# sign-off's DRC judge the result. The west end of the horizontal channel,
# where the bridge and the AXI slave meet the west slices' configuration
# buses, stays 18 to 49 tracks over the adjusted capacity after the repair
# at placement densities of 0.40 to 0.45 and west arm clearances of 20 to
# 100 um, and the detailed router closes it with no violation (top_route_81).
proc total_overflow {text} {
  set totals [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text]
  if {[llength $totals] == 0} {
    error "the global route printed no congestion total"
  }
  return [lindex $totals end]
}

proc routed_overflow {args} {
  utl::redirectStringBegin
  set failed [catch {global_route -verbose {*}$args} message]
  set output [utl::redirectStringEnd]
  puts $output
  if {$failed} {
    error $message
  }
  return [total_overflow $output]
}

set_propagated_clock [all_clocks]
set first_overflow [routed_overflow -allow_congestion -congestion_report_file $::env(OUT_DIR)/congestion.rpt]

# Channel and margin track use
# Counts the nets whose route guides cross a cut, by layer, against the
# tracks that the cut offers on that layer. A cut is a line across a
# channel or a margin, from its low to its high edge. The channels are cut
# just inside each mouth and halfway to the centre. The margins are cut
# every 100 um along their length, and each margin reports its tightest cut.
set south_west [[block] findInst u_slice0]
set north_east [[block] findInst u_slice2]
set x0 [[$south_west getBBox] xMax]
set x1 [[$north_east getBBox] xMin]
set y0 [[$south_west getBBox] yMax]
set y1 [[$north_east getBBox] yMin]
set left [[$south_west getBBox] xMin]
set right [[$north_east getBBox] xMax]
set bottom [[$south_west getBBox] yMin]
set top [[$north_east getBBox] yMax]
set core [[block] getCoreArea]

set mouth [dbu 20.0]
set cuts [list \
  vertical_south_mouth VERTICAL [expr {$bottom + $mouth}] $x0 $x1 \
  vertical_south VERTICAL [expr {($bottom + $y0) / 2}] $x0 $x1 \
  vertical_north VERTICAL [expr {($y1 + $top) / 2}] $x0 $x1 \
  vertical_north_mouth VERTICAL [expr {$top - $mouth}] $x0 $x1 \
  horizontal_west_end HORIZONTAL [expr {$left + $mouth}] $y0 $y1 \
  horizontal_east_end HORIZONTAL [expr {$right - $mouth}] $y0 $y1]
set step [dbu 100.0]
set margins [list \
  south HORIZONTAL [$core xMin] [$core xMax] [$core yMin] $bottom \
  north HORIZONTAL [$core xMin] [$core xMax] $top [$core yMax] \
  west VERTICAL $bottom $top [$core xMin] $left \
  east VERTICAL $bottom $top $right [$core xMax]]
foreach {margin direction from to low high} $margins {
  for {set position [expr {$from + $step / 2}]} {$position < $to} {incr position $step} {
    lappend cuts "$margin [format %.0f [microns $position]]" $direction $position $low $high
  }
}

# Nets and tracks of one cut, by layer
proc cut_use {direction position low high} {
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
                          [$box xMax] > $low && [$box xMin] < $high}]
      } else {
        set across [expr {[$box xMin] <= $position && [$box xMax] >= $position &&
                          [$box yMax] > $low && [$box yMin] < $high}]
      }
      if {$across} {
        dict set layers [$layer getName] 1
      }
    }
    foreach layer [dict keys $layers] {
      dict incr counts $layer
    }
  }
  set rows {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne $direction} {
      continue
    }
    set name [$layer getName]
    set tracks [expr {int(($high - $low) / [$layer getPitch])}]
    set nets [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    lappend rows $name $nets $tracks
  }
  return $rows
}

set report [open $::env(OUT_DIR)/channels.rpt w]
puts $report [format "%-22s %-10s %6s %6s %6s" cut layer nets tracks use]
set tightest {}
foreach {cut direction position low high} $cuts {
  set rows [cut_use $direction $position $low $high]
  set margin [lindex $cut 0]
  if {[llength $cut] == 1} {
    foreach {layer nets tracks} $rows {
      puts $report [format "%-22s %-10s %6d %6d %5.0f%%" $cut $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
    }
    continue
  }
  set nets_all 0
  set tracks_all 0
  foreach {layer nets tracks} $rows {
    incr nets_all $nets
    incr tracks_all $tracks
  }
  set use [expr {double($nets_all) / $tracks_all}]
  if {![dict exists $tightest $margin] || $use > [lindex [dict get $tightest $margin] 0]} {
    dict set tightest $margin [list $use $cut $rows]
  }
}
dict for {margin record} $tightest {
  lassign $record use cut rows
  foreach {layer nets tracks} $rows {
    puts $report [format "%-22s %-10s %6d %6d %5.0f%%" "$cut um" $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
  }
}
close $report
set channel [open $::env(OUT_DIR)/channels.rpt]
puts [read $channel]
close $channel
puts "global route: first route overflows by $first_overflow tracks"
# The routes' estimates forecast extraction from the rules, at the slow
# corner's capacitance as the slice's stages read them. The layers' values
# read the global route +0.333 ns at slow and 0.93 ns of slew on a 3.7 mm
# read-data net of the configuration bridge, where extraction after
# detailed routing read -1.493 ns and 146 slew misses (top_route_66); the
# rules read -0.822 ns (estimate_corners_4), and the repair sees what the
# ECO would otherwise have to mend, whose reroute sent one such net 5.7 mm
# round the north edge (top_route_64).
set_extraction_rules_file $::env(RCX_RULES)
estimate_parasitics -global_routing

# Repair against the global route, rerouting only what changes
global_route -start_incremental
repair_design -cap_margin $capacitance_margin
repair_timing -setup -skip_pin_swap -skip_size_down -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental

# A fresh route of the whole top after the repair's own reroute
set repair_overflow [routed_overflow -allow_congestion -congestion_report_file $::env(OUT_DIR)/congestion_repair.rpt]
puts "global route: repair route overflows by $repair_overflow tracks"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Antenna repair on the global route, rerouting only what changes
global_route -start_incremental
repair_antennas [lindex $antenna_cell 0] -ratio_margin 30
detailed_placement
set antenna_overflow [routed_overflow -end_incremental -allow_congestion -congestion_report_file $::env(OUT_DIR)/congestion_antenna.rpt]
puts "global route: antenna route overflows by $antenna_overflow tracks"
check_antennas -report_file $::env(OUT_DIR)/antenna_global.rpt

# Decaps and fill, before the first detailed route
place_decaps $decap_cells $filler_cells $decap_reserve
check_placement -verbose
global_connect
require_supplies
estimate_parasitics -global_routing
require_constrained

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
