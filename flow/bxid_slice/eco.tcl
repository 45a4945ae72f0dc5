# Electrical ECO on the routed slice

source flow/lib/electrical_eco.tcl

# Sign-off loads the slow corner's wires 12% above the extraction rules'
# nominal figure, which left an SRAM data pin 7% over its slew limit when
# the ECO read the nominal figure. The slow corner's SPEF now carries the
# 12%, and the ECO keeps 15% in hand on both for the wires it reroutes.
set capacitance_margin 15
set slew_margin 15

set standing [open_eco_round]
repair_design -cap_margin $capacitance_margin -slew_margin $slew_margin

# Setup and hold on sign-off's parasitics and the kit's library
# The estimates before routing read the moment sums 0.28 ns better than
# sign-off reads them routed: the lane's front register drove 91 fF of
# routed load from a size-1 scan flop (kit_timing_slice_1). The ECO may
# size scan flops up, within their family, and keeps some setup in hand
# for the reroute of what it changes.
unset_dont_use $eco_flop_sizes
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SRAM inputs over the slew target
# Repair sizes a driver only within its own family, and some have no
# stronger size. A macro input still over the target gets a buffer beside
# the pin. The limit is that of the SRAMs' slow Liberty views.
set macro_input_slew_limit 0.5952
set macro_input_buffer sg13g2_buf_4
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

close_eco_round $standing $filler_cells
