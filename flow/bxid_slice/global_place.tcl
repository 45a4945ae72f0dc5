# Spare islands, then global placement, timed at the slow corner with ideal clocks

collect_island_obstacles
place_island_grid {*}$spare_grid $spare_mix $spare_flop $spare_flops [port_net clk] [port_net $scan_enable] \
  $tie_low $tie_high $spare_rows

global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
