# Port slacks of the top and its slices timed flat, one corner per session

set report_name "port slacks"
source scripts/report_inputs.tcl
source flow/handoff/port_groups.tcl

set slices [read_flat_design]

set report [open [input REPORT] w]
puts $report "# flat run, corner [input CORNER], [input SDC]"

# The constraints count clk's port budgets from the registers' mean clock
# arrival as a number (core_arrival in the constraints), and axi_clk's
# from one register's clock arrival (axi_arrival left at 0). The arrival
# that each clock's budgets count from goes into the report, for the
# session that times the view.
foreach {clock number} {clk core_arrival axi_clk axi_arrival} {
  if {![info exists ::$number]} {
    error "port slacks: the constraints set no $number"
  }
  if {[set ::$number] != 0.0} {
    puts $report [format "reference %s max %.4f" $clock [set ::$number]]
    puts $report [format "reference %s min %.4f" $clock [set ::$number]]
    continue
  }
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
