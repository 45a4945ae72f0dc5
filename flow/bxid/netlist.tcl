# Netlist of a placed or routed top for the equivalence check, without
# fill, decap and antenna cells and without the unused spares of the stage's
# spare map (SPARE_MAP)

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/unused_spares.tcl
source $::env(FLOW_DIR)/setup.tcl

load_design $::env(STAGE_INPUT)
drop_unused_spares [env_or SPARE_MAP ""]

# Top chain ends
# The RTL ties scan_out[17:16] low and leaves the chains to the layout, so
# this copy ties them low again and leaves the lockup latches unread. The
# slices' scan outputs stay connected and are compared at the slice pins.
set tie_low {sg13g2_tielo L_LO}
set tie_cell [[ord::get_db] findMaster [lindex $tie_low 0]]
foreach chain $scan_ports {
  set port [[block] findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "no port scan_out\[$chain\]"
  }
  $port disconnect
  set tie [odb::dbInst_create [block] $tie_cell "equivalence_tie_$chain"]
  set net [new_net "equivalence_scan_out_$chain"]
  [$tie findITerm [lindex $tie_low 1]] connect $net
  $port connect $net
}

write_verilog -remove_cells {sg13g2_fill* sg13g2_decap* sg13g2_antennanp} $::env(NETLIST)
