# Global route, antenna repair, repair at the routed estimates, decaps and fill

set_propagated_clock [all_clocks]
global_route -congestion_iterations 50 -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair against the global route, rerouting only what changes
global_route -start_incremental
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing

repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas -report_file $::env(OUT_DIR)/antenna_global.rpt

# Decaps and fill, before the first detailed route
place_decaps $decap_cells $filler_cells $decap_reserve
check_placement -verbose
global_connect
estimate_parasitics -global_routing
require_constrained
