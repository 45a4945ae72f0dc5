# Electrical ECO round on a routed block
#
# The round times the routed wires as sign-off extracts them: the make
# flow extracts the routed DEF at sign-off's RC corners before the round
# (scripts/extract_corners.tcl) and names the files' prefix in ECO_SPEF.
# A block's ECO script opens the round, which reads each corner's SPEF,
# makes its own repairs on them, and then closes the round, which routes
# again only the nets whose pins changed.

# Each corner of the session reads the SPEF of its own RC corner
proc read_corner_parasitics {prefix} {
  foreach corner [sta::corners] {
    set file ${prefix}_[$corner name].spef
    if {![file readable $file]} {
      error "no parasitics $file for corner [$corner name]"
    }
    read_spef -corner [$corner name] $file
  }
}

# Parasitics at every corner, and the cells in place before the repairs
proc open_eco_round {} {
  set_propagated_clock [all_clocks]
  read_corner_parasitics $::env(ECO_SPEF)
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_capacitance -max_slew -violators

  remove_fill_cells sg13g2_fill*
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
