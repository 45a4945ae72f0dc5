# gatesyn script for one level, run from tools/tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries and layout views
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Register policy
# Registers pair by name with the RTL and keep their polarity, so that the
# equivalence check and the sign-off RTL check can follow every flop. This
# has to stay fixed from the first outline on, because it adds about 5% of cells.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gating
# Each inferred gate drives at most eight flops, the fanout limit of the kit,
# so that no tree is needed behind it. The test enable is tied off here and
# joined to scan_en in the layout flow with the scan flops.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4 -max_bits 8

# Units kept as modules
if {[llength $::env(SYNTH_KEEP)] > 0} {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP)
}

# Sources and constraints
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The inner stages are written beside the hints, so that the equivalence
# check steps from the RTL through them to the netlist.
synthesize -effort high -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells_flat.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
write_register_record $out/registers.tsv
write_hints $out/stages
write_netlist $out/$top.v
