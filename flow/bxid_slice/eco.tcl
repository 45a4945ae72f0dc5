# Timing ECO round on the routed slice
#
# Run in a stage session on the routed database, with the sign-off
# parasitics of each corner in SPEF_slow and SPEF_fast. Only new and
# resized cells move: the others are locked around legalisation.

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF_slow)
read_spef -corner fast $::env(SPEF_fast)

remove_fillers
set standing {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing [$inst getName]
  }
}

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.03

proc set_status {names status} {
  foreach name $names {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}
set_status $standing LOCKED
detailed_placement
set_status $standing PLACED

global_route -end_incremental
detailed_route
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
