# Supplies, extraction, final timing and clock figures, the final netlist
#
# The kit's pattern rules serve every corner, so one extraction is read
# for both.

set_propagated_clock [all_clocks]
global_connect
require_supplies
check_power_grid -net VDD
check_power_grid -net VSS

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/final.spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(OUT_DIR)/final.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

source $::env(FLOW_DIR)/clock_report.tcl
write_clock_report $::env(OUT_DIR)/clock_routed.rpt
write_verilog -remove_cells {sg13g2_fill* sg13g2_decap*} $::env(OUT_DIR)/final.v
