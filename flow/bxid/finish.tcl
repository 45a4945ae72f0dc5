# Supplies and the final netlist
#
# Timing and clock figures after this stage read the finished layout's
# extraction at sign-off's RC corners (scripts/extract_corners.tcl, run by
# make).

set_propagated_clock [all_clocks]
global_connect
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS
write_spare_map $::env(OUT_DIR)/final.spares.tsv

write_verilog -remove_cells {sg13g2_fill* sg13g2_decap*} $::env(OUT_DIR)/final.v
