# Electrical and setup ECO on a routed block
#
# The global route's estimate can read less load than extraction on a long
# net, and sign-off counts the slow corner's capacitance 12% above the
# extraction rules' nominal figure. Design rules are repaired again on the
# extracted parasitics, and only the nets whose pins changed are routed again.

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/eco.spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(OUT_DIR)/eco.spef
}
report_check_types -max_capacitance -max_slew -violators

# Cells in place before the round
remove_fillers
set standing {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set standing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

# Repair, with the cells that were there locked around legalization
global_route -start_incremental
repair_design -cap_margin $capacitance_margin -slew_margin $slew_margin

# Repair sizes a driver only within its own family, and some have no
# stronger size. A macro input still over the slew target gets a buffer
# beside the pin.
if {[info exists macro_input_slew_limit]} {
  set slew_target [expr {$macro_input_slew_limit * (1.0 - $slew_margin / 100.0)}]
  set dbu [[block] getDbUnitsPerMicron]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_name [string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]
      set pin [get_pins "[$inst getName]/$pin_name"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $slew_target} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $macro_input_buffer -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name macro_input_buffer -net_name macro_input_net
      puts "eco: buffer at [$inst getName]/[[$iterm getMTerm] getName], slew [format %.3f $slew] ns"
    }
  }
}

# Setup repair on the extracted wires, for a level that sets a margin
if {[info exists eco_setup_margin]} {
  repair_timing -setup -skip_pin_swap -skip_size_down -setup_margin $eco_setup_margin
}
proc set_status {names status} {
  foreach name $names {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}
set_status [dict keys $standing] LOCKED
detailed_placement
set_status [dict keys $standing] PLACED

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
