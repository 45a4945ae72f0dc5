# Detailed route and antenna check

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -output_maze $::env(OUT_DIR)/route_maze.log \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(OUT_DIR)/antenna_detail.rpt
global_connect
