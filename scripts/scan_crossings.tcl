# Hold of the top's scan chains where they cross between clock subtrees
#
# The top's registers hang on subtrees of their own (south, north, the
# horizontal channel, the AXI registers), and the chains were stitched by
# location without a lockup latch where they pass from one subtree to
# another. The script times shift mode at one corner on the top alone,
# with the slices by their timing views, finds every scan input whose
# launching register sits on another subtree than its own, and writes the
# hold slack of each such crossing.
#
# Environment: TOP, NETLIST, LIBS, SPEF, SDC, REPORT, and MIN_SLACK (ns):
# the script fails on a crossing below it, on a register whose subtree it
# cannot find, or on no crossing at all.

set report_name "scan crossings"
source scripts/report_inputs.tcl
source scripts/clock_walk.tcl

# The output pin on a pin's net, by the netlist
proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return ""
  }
  foreach candidate [get_pins -quiet -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      return $candidate
    }
  }
  return ""
}

read_block_design [input TOP]
set min_slack [input MIN_SLACK]

# The subtree root above a register's clock pin: the first driver on the
# way up whose instance is one of the top's subtree roots, or root for a
# register on the clock root's own buffer
set subtree_pattern {^clock_(?:top_)?(south|north|channel|axi|root)[0-9]*$}
proc subtree_of {clock_pin} {
  set pin $clock_pin
  for {set step 0} {$step < 40} {incr step} {
    set driver [net_driver $pin]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp $::subtree_pattern [get_full_name $cell] -> side]} {
      return $side
    }
    set inputs [input_pins $cell]
    if {[llength $inputs] == 0} {
      return ""
    }
    set pin [lindex $inputs 0]
  }
  return ""
}

proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

set rows {}
set unknown {}
set worst ""
foreach scan_pin [get_pins -hierarchical */SCD] {
  set cell [get_cells -of_objects $scan_pin]
  # Only the top's own registers: a slice's pins are those of its view
  if {[string first / [get_full_name $cell]] >= 0} {
    continue
  }
  set paths [find_timing_paths -to $scan_pin -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set start_cell [get_cells -of_objects $start]
  if {[get_property $start is_port] || [llength $start_cell] == 0} {
    continue
  }
  set to_clock [clock_pin_of $cell]
  set from_clock [clock_pin_of $start_cell]
  if {$to_clock eq "" || $from_clock eq ""} {
    continue
  }
  set to_side [subtree_of $to_clock]
  set from_side [subtree_of $from_clock]
  if {$to_side eq "" || $from_side eq ""} {
    if {[string first / [get_full_name $start_cell]] < 0} {
      lappend unknown "[get_full_name $start_cell] -> [get_full_name $cell]"
    }
    continue
  }
  if {$to_side eq $from_side} {
    continue
  }
  set slack [get_property $path slack]
  lappend rows [list $from_side $to_side [get_full_name $start_cell] [get_full_name $cell] $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}

set channel [open [input REPORT] w]
puts $channel "from\tto\tlaunch\tcapture\thold_slack_ns"
foreach row [lsort -real -index 4 $rows] {
  lassign $row from to launch capture slack
  puts $channel [format "%s\t%s\t%s\t%s\t%.4f" $from $to $launch $capture $slack]
}
close $channel

if {[llength $unknown] > 0} {
  error "$::report_name: [llength $unknown] chain links between registers with no subtree found, such as [lindex $unknown 0]"
}
if {[llength $rows] == 0} {
  error "$::report_name: no chain crosses between subtrees"
}
puts [format "scan crossings: %d chain links cross between subtrees, least hold slack %.4f ns (at least %.3f)" \
  [llength $rows] $worst $min_slack]
if {$worst < $min_slack} {
  error "$::report_name: a crossing holds by [format %.4f $worst] ns, under $min_slack ns"
}
