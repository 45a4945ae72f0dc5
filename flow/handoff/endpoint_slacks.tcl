# Worst path of every endpoint of a handed-off level, timed with its
# standalone constraints of one mode and corner, as a chip team would read
# them: the netlist, this corner's Liberty and SPEF, and the SDC.
#
# Environment: BLOCK, LIBS (standard cells first), NETLIST, SPEF, SDC,
# REPORT. The report lists the ports ('port NAME DIRECTION'), then one row
# an endpoint and side, 'SIDE ROLE SLACK ENDPOINT STARTPOINT' with the slack
# in ns, tab-separated, as sign-off's endpoint table has them.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(BLOCK)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Sign-off's timer settings, which are no part of the constraints
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set report [open $::env(REPORT) w]
puts $report "# [file tail $::env(NETLIST)], [file tail $::env(SPEF)], [file tail $::env(SDC)]"
foreach port [get_ports *] {
  puts $report [join [list port [get_full_name $port] [get_property $port direction]] \t]
}
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set slack [format %.6f [get_property $path_end slack]]
    set end [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    puts $report [join [list $side [$path_end check_role] $slack $end $start] \t]
  }
}
close $report
puts "endpoint slacks $::env(BLOCK) [file tail $::env(SDC)]: written"
