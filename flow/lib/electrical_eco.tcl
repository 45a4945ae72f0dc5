# Electrical ECO round on a routed block
#
# The global route's estimate can read less load than extraction on a long
# net, and sign-off counts the slow corner's capacitance 12% above the
# extraction rules' nominal figure. A block's ECO script opens the round,
# which extracts the routed wires, makes its own repairs on them, and then
# closes the round, which routes again only the nets whose pins changed.

# Extraction at every corner, and the cells in place before the repairs
proc open_eco_round {} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OUT_DIR)/eco.spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(OUT_DIR)/eco.spef
  }
  report_check_types -max_capacitance -max_slew -violators

  remove_fillers
  set standing {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set standing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
  }
  global_route -start_incremental
  return $standing
}

proc set_instance_status {names status} {
  foreach name $names {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

# Legalization with the standing cells locked, then the reroute, fillers
# and antenna check
proc close_eco_round {standing filler_cells} {
  set_instance_status [dict keys $standing] LOCKED
  detailed_placement
  set_instance_status [dict keys $standing] PLACED

  # Wires of every net on a new, resized or moved cell are taken up
  set changed {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $standing $name] && [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $standing $name] &&
        [dict get $standing $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [dict values $changed] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [dict size $changed] nets taken up for routing again"
  global_route -end_incremental

  detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $filler_cells
  global_connect
  check_antennas -report_file $::env(OUT_DIR)/antenna_eco.rpt
}
