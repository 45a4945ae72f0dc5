# Netlist of a placed stage, for the equivalence check

source flow/lib/common.tcl
source $::env(FLOW_DIR)/setup.tcl

load_design $::env(STAGE_INPUT)
write_verilog $::env(NETLIST)
