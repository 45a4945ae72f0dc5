# Port slacks of the top's timing view, alone in a wrapper, one corner per
# session. The functional constraints are read command by command, with
# three changes, since the view has no inside:
# - the AXI clock, made inside by a divider, becomes clk with a multicycle
#   of two, which gives the same edges;
# - each port budget, which counts from a register's clock arrival in the
#   flat run, is moved by that arrival, read from the flat run's report;
# - the resets' bounds to internal pins, and the cut of an internal arc,
#   are left out.
# The view's arcs hold no derating, so the constraints' derating applies to
# them as it does to the cells in the flat run.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)

set reference {}
set flat [open $::env(FLAT_REPORT)]
foreach line [split [read $flat] \n] {
  if {[lindex $line 0] eq "reference"} {
    lassign $line - clock delay value
    dict set reference $clock $delay $value
  }
}
close $flat
if {[dict size $reference] != 2} {
  error "port slacks: no reference arrivals in $::env(FLAT_REPORT)"
}

# Budgets moved by the reference arrival: the view has no registers, so
# both of the constraints' ways of counting from the clock arrival give the
# bare budget here, and the flat run's arrival is added below.
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}
proc mean_clock_arrival {clock args} {
  return 0.0
}

proc moved_budget {command sign arguments} {
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  # An output's setup check takes the register's early arrival, and its
  # hold check the late one.
  set delay [expr {("-min" in $arguments) == ($sign > 0) ? "min" : "max"}]
  set index [lsearch -regexp $arguments {^-?[0-9.]+$}]
  set value [expr {[lindex $arguments $index] + $sign * [dict get $::reference $clock $delay]}]
  set arguments [lreplace $arguments $index $index $value]
  set ports [lindex $arguments end]
  if {$clock eq "axi_clk"} {
    set arguments [lreplace $arguments [lsearch -exact $arguments axi_clk] [lsearch -exact $arguments axi_clk] clk]
    set side [expr {$command eq "sdc_input_delay" ? "-from" : "-to"}]
    set_multicycle_path -setup 2 $side $ports
    set_multicycle_path -hold 1 $side $ports
  }
  $command {*}$arguments
}

rename set_input_delay sdc_input_delay
rename set_output_delay sdc_output_delay
proc set_input_delay {args} {
  moved_budget sdc_input_delay 1 $args
}
proc set_output_delay {args} {
  moved_budget sdc_output_delay -1 $args
}

set ::clock_tree_built 1
set sdc [open $::env(SDC)]
set command ""
foreach line [split [read $sdc] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set text [string trim $command]
  set command ""
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  regexp {^\S+} $text first
  if {$first in {source create_generated_clock set_disable_timing} || [string match *rst_n* $text]} {
    continue
  }
  eval $text
}
close $sdc

source flow/handoff/port_groups.tcl
set report [open $::env(REPORT) w]
puts $report "# view $::env(VIEW_INSTANCE), corner $::env(CORNER), $::env(SDC)"
write_port_slacks $report
close $report
puts "port slacks view $::env(CORNER): written"
