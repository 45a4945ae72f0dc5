# Clock tree figures of both levels from the flat design, one corner per session

set report_name "clock report"
source scripts/report_inputs.tcl

set corner [input CORNER]
set parasitics [input PARASITICS]
if {$parasitics ni {extracted estimate}} {
  error "clock report: PARASITICS is $parasitics, not extracted or estimate"
}

set insertion_limit 5.1
set skew_limit 0.6
set tap_spread_limit 0.060

# Design, parasitics and functional constraints
set slices [read_flat_design]

# Arrival of the rising clock edge, midway between early and late, as the
# port budgets count it
proc mean_rise_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $early > $late} {
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc level_of {name} {
  foreach slice $::slices {
    if {[string first "$slice/" $name] == 0} {
      return $slice
    }
  }
  return top
}

# Register arrivals by level
# SRAMs, clock gates and the divider are no sinks of the tree, so they are
# left out. Registers behind a clock gate whose enable is tied off (the
# column link inputs of slices 0 and 3) see no clock, and are counted apart.
set dividers {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
      lappend dividers [get_full_name $pin]
    }
  }
}

set stopped {}
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$name in $::dividers} {
      continue
    }
    if {[get_property $pin arrival_max_rise] eq "-INF"} {
      lappend ::stopped $name
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_name [get_property [get_lib_cells -of_objects $cell] library]] ne $::cell_library} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    dict lappend arrivals [level_of $name] [mean_rise_arrival $pin]
  }
  return $arrivals
}

set core_arrivals [register_arrivals clk]
foreach level [concat $slices top] {
  if {![dict exists $core_arrivals $level]} {
    error "clock report: no register of $level is clocked by clk"
  }
}
set all_core [concat {*}[dict values $core_arrivals]]
set earliest [tcl::mathfunc::min {*}$all_core]
set latest [tcl::mathfunc::max {*}$all_core]
set skew [expr {$latest - $earliest}]

# Taps: the cell inputs that each slice's clk pin drives
set taps {}
foreach slice $slices {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    error "clock report: nothing inside $slice is driven from its clk pin"
  }
  set sum 0.0
  foreach pin $loads {
    set sum [expr {$sum + [mean_rise_arrival $pin]}]
  }
  dict set taps $slice [expr {$sum / [llength $loads]}]
}
set tap_spread [expr {[tcl::mathfunc::max {*}[dict values $taps]] - [tcl::mathfunc::min {*}[dict values $taps]]}]

sta::redirect_string_begin
report_clock_skew -clock clk -digits 3
set related_skew [sta::redirect_string_end]

# Report
set misses 0
proc judge {passed} {
  if {$passed} {
    return pass
  }
  incr ::misses
  return FAIL
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set report [open [input REPORT] w]
puts $report "Clock tree, corner $corner, functional mode, clk from its pin"
if {$parasitics eq "estimate"} {
  puts $report "ESTIMATE: parasitics of some levels are estimated from placement, not extracted"
  puts "clock report: ESTIMATE, parasitics of some levels estimated from placement"
}
puts $report "netlists   [input TOP_NETLIST], [input SLICE_NETLIST]"
puts $report "top SPEF   [spef_text TOP_SPEF]"
puts $report "slice SPEF [spef_text SLICE_SPEF]"
puts $report ""
puts $report "Register clock arrivals (ns, midway between early and late)"
puts $report [format "  %-10s %9s %9s %9s %9s %9s %9s" level registers tap earliest mean latest spread]
foreach level [concat $slices top all] {
  if {$level eq "all"} {
    set values $all_core
    set tap ""
  } elseif {$level eq "top"} {
    set values [dict get $core_arrivals top]
    set tap "-"
  } else {
    set values [dict get $core_arrivals $level]
    set tap [format %.3f [dict get $taps $level]]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $report [format "  %-10s %9d %9s %9.3f %9.3f %9.3f %9.3f" $level [llength $values] $tap \
    $low [mean $values] $high [expr {$high - $low}]]
}
puts $report ""

puts $report [format "%-32s %9s %9s  %s" figure value limit result]
puts $report [format "%-32s %9.3f %9.3f  %s" "insertion delay (ns)" $latest $insertion_limit \
  [judge [expr {$latest <= $insertion_limit}]]]
puts $report [format "%-32s %9.3f %9.3f  %s" "skew, both levels (ns)" $skew $skew_limit \
  [judge [expr {$skew <= $skew_limit}]]]
puts $report [format "%-32s %9.1f %9.1f  %s" "tap spread (ps)" [expr {1000 * $tap_spread}] \
  [expr {1000 * $tap_spread_limit}] [judge [expr {$tap_spread <= $tap_spread_limit}]]]
puts $report ""
puts $report "Divider registers left out: [join $dividers {, }]"
puts $report "Registers with a stopped clock: [llength $stopped][expr {[llength $stopped] ? ", such as [lindex $stopped 0]" : ""}]"
puts $report ""
puts $report "Skew between related registers, with uncertainty and CRPR, for comparison"
puts $report [string trim $related_skew]
close $report

puts [format "clock report %s: insertion %.3f ns, skew %.3f ns, tap spread %.1f ps, %d limits missed" \
  $corner $latest $skew [expr {1000 * $tap_spread}] $misses]
if {$misses > 0} {
  exit 1
}
