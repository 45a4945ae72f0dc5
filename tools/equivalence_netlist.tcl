# Netlist for the equivalence check, from a stage database or from the
# synthesized netlist, without the unused spares of the stage's spare map
# (SPARE_MAP) and with the scan outputs taken off: the RTL ties them low and
# the chains drive them.

source flow/lib/common.tcl
source flow/lib/unused_spares.tcl

set input $::env(STAGE_INPUT)
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_views
  read_timing_views
  read_verilog $input
  link_design $::env(BLOCK)
}
drop_unused_spares [env_or SPARE_MAP ""]

foreach bterm [[block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {sg13g2_fill* sg13g2_decap* sg13g2_antennanp} $::env(NETLIST)
