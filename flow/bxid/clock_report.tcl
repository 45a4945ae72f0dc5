# Clock arrivals at the slice taps and the top's registers, by corner

# Mean of the early and late rising arrival at a pin, source latency
# through the divider included
proc rising_arrival {pin scene} {
  with_output_to_variable report [list report_arrival -scene $scene -digits 6 $pin]
  if {[regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $report -> clock early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

proc arrivals {pins scene} {
  set found {}
  foreach pin $pins {
    set arrival [rising_arrival $pin $scene]
    if {$arrival ne ""} {
      lappend found $arrival
    }
  }
  if {[llength $found] == 0} {
    error "no clock arrival at [lindex $pins 0] and the rest"
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The slice's own tree delay at a corner, from the max_clock_tree_path arc
# of its timing view at the smallest input slew
proc slice_tree_delay {scene} {
  set libraries [expr {$scene eq "fast" ? $::env(LIBS_FAST) : $::env(LIBS)}]
  foreach library $libraries {
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {[regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-\d.]+)} $text -> delay]} {
      return $delay
    }
  }
  error "no clock tree delay in the $scene views"
}

# Clock pins of the top's registers and latches
proc register_clock_pins {} {
  set pins {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GATE_N}} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
  }
  return $pins
}

proc write_clock_report {file} {
  set slice_pins [lsort [lmap inst [instances_of_master $::slice_master] {string cat [$inst getName] /clk}]]
  set register_pins [register_clock_pins]
  set report [open $file w]
  foreach scene {slow fast} {
    set taps [arrivals $slice_pins $scene]
    set registers [arrivals $register_pins $scene]
    set tree [slice_tree_delay $scene]
    foreach pin $slice_pins arrival $taps {
      puts $report [format "%s tap %-12s %.3f ns" $scene $pin $arrival]
    }
    set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
    puts $report [format "%s tap_spread_ps %.1f" $scene [expr {1000 * $spread}]]
    puts $report [format "%s slice_tree_ns %.3f" $scene $tree]
    puts $report [format "%s top_registers_ns min %.3f mean %.3f max %.3f" $scene \
      [tcl::mathfunc::min {*}$registers] [mean $registers] [tcl::mathfunc::max {*}$registers]]
    puts $report [format "%s slice_registers_ns %.3f" $scene [expr {[mean $taps] + $tree}]]
    puts $report [format "%s insertion_ns %.3f" $scene \
      [expr {max([tcl::mathfunc::max {*}$taps] + $tree, [tcl::mathfunc::max {*}$registers])}]]
  }
  close $report
  set channel [open $file]
  puts [read $channel]
  close $channel
}
