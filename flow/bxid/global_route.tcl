# Global route and the track use of the channels

# The clock has no tree yet, so its one net of some 3,000 pins is left out.
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -allow_congestion -verbose \
  -skip_large_fanout_nets 1000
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
set die [[block] getDieArea]

# Cuts: the vertical channel at a quarter and three quarters of the die
# height, the horizontal channel halfway along each arm
set cuts [list \
  vertical_south VERTICAL [expr {([$die yMin] + $y0) / 2}] \
  vertical_north VERTICAL [expr {($y1 + [$die yMax]) / 2}] \
  horizontal_west HORIZONTAL [expr {([$die xMin] + $x0) / 2}] \
  horizontal_east HORIZONTAL [expr {($x1 + [$die xMax]) / 2}]]

set report [open $::env(OUT_DIR)/channels.rpt w]
puts $report [format "%-16s %-10s %6s %6s %6s" cut layer nets tracks use]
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
    puts $report [format "%-16s %-10s %6d %6d %5.0f%%" $cut $name $nets $tracks [expr {100.0 * $nets / $tracks}]]
  }
}
close $report
puts [read [open $::env(OUT_DIR)/channels.rpt]]
