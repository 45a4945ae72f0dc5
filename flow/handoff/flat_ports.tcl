# Port slacks of the top and its slices timed flat, one corner per session

set report_name "port slacks"
source scripts/report_inputs.tcl
source flow/handoff/port_groups.tcl

set slices [read_flat_design]

set report [open [input REPORT] w]
puts $report "# flat run, corner [input CORNER], [input SDC]"

# The constraints give the port budgets from one register's clock arrival.
# Those arrivals go into the report, for the session that times the view.
foreach clock {clk axi_clk} {
  set options [at_mean_arrival $clock]
  set pin [lindex $options [expr {[lsearch -exact $options -reference_pin] + 1}]]
  if {[lsearch -exact $options -reference_pin] < 0 || $pin eq ""} {
    error "port slacks: no reference register for $clock"
  }
  puts $report [format "reference %s max %.4f" $clock [get_property $pin arrival_max_rise]]
  puts $report [format "reference %s min %.4f" $clock [get_property $pin arrival_min_rise]]
}

write_port_slacks $report

# The same without the credit for clock reconvergence pessimism, which the
# view cannot give: its launch and the budget's reference register share
# no clock path there.
set sta_crpr_enabled 0
write_port_slacks $report without_crpr
close $report
puts "port slacks flat [input CORNER]: written"
