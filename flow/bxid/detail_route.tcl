# Detailed route, with a round of antenna repair on the routed nets

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -output_maze $::env(OUT_DIR)/route_maze.log \
  -droute_end_iter 64 -verbose 1

# The east lane's long legs are held out of repair until they are routed,
# and can then break the antenna rules. Diodes need room, so the fill
# cells come out for the round and go back in before the reroute. The
# decaps stay, and the diodes take the reserve's sites.
set violations [check_antennas -report_file $::env(OUT_DIR)/antenna_route.rpt]
if {$violations > 0} {
  remove_fill_cells sg13g2_fill*
  release_held_nets
  repair_antennas [lindex $antenna_cell 0] -ratio_margin 30
  detailed_placement
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(OUT_DIR)/antenna_detail.rpt
global_connect
