# Electrical and setup ECO on the routed top

source flow/lib/electrical_eco.tcl

set standing [open_eco_round]
# Sign-off's slow corner counts 12% more capacitance than this extraction.
# The eastern slices' configuration nets run 3 mm along the horizontal
# channel on repair's own buffers, and at sign-off 13 pins on them came out
# up to 21% over the slew limit (top_route_43), so the repair keeps 15% of
# slew in hand.
set slew_margin 15
repair_design -cap_margin $capacitance_margin -slew_margin $slew_margin
report_check_types -max_capacitance -max_slew -violators

# Setup repair on the extracted wires
# Sign-off read a pair-link path 0.27 ns worse than the flow's extraction
# did, so the ECO keeps 0.4 ns in hand.
set eco_setup_margin 0.4
repair_timing -setup -skip_pin_swap -skip_size_down -setup_margin $eco_setup_margin

close_eco_round $standing $filler_cells

# Metal of whole nets against the kit's antenna deck
# The deck caps the metal of a whole net at 20,000 times the area of the
# gates on it, with a diode or without (rule Ant.e), which the layout
# tool's antenna check does not count. A 5.7 mm scan link of the top went
# over TopMetal1 and TopMetal2 and read 29,929 times its gate's area there
# (antenna_strict_11). A net over the flow's bound for slice inputs, 70% of
# the cap, keeps to the thin metals, where the same length holds about a
# tenth of the area, and is routed again.
source flow/lib/slice_antennas.tcl

proc net_metal_area {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set area 0.0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set area [expr {$area + double([$shape getDX]) * [$shape getDY]}]
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $unit / $unit}]
}

proc nets_over_area_ratio {ratio_limit} {
  set over {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set gates 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set gates [expr {$gates + [gate_area [$iterm getMTerm]]}]
      }
    }
    if {$gates <= 0} {
      continue
    }
    set ratio [expr {[net_metal_area $net] / $gates}]
    if {$ratio > $ratio_limit} {
      lappend over $net
      puts [format "eco: %s metal %.0f times its gate area" [$net getName] $ratio]
    }
  }
  return $over
}

set over [nets_over_area_ratio $slice_input_ratio]
puts "eco: [llength $over] nets over $slice_input_ratio times their gate area"
if {[llength $over] > 0} {
  global_route -start_incremental
  foreach net $over {
    set_net_routing -layers Metal2-Metal5 [get_nets [$net getName]]
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(OUT_DIR)/antenna_area_drc.rpt -droute_end_iter 64 -verbose 1
  global_connect
  check_antennas -report_file $::env(OUT_DIR)/antenna_area.rpt
  set still [nets_over_area_ratio $slice_input_ratio]
  if {[llength $still] > 0} {
    error "eco: [llength $still] nets still over $slice_input_ratio times their gate area"
  }
}
