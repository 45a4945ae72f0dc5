# Clock tree figures of both levels from the flat design, one corner and mode per session

set report_name "clock report"
source scripts/report_inputs.tcl

set corner [input CORNER]
set mode [input MODE]
if {$mode ni {func capture}} {
  error "clock report: MODE is $mode, not func or capture"
}
set parasitics [input PARASITICS]
if {$parasitics ni {extracted estimate}} {
  error "clock report: PARASITICS is $parasitics, not extracted or estimate"
}
set top_def [input_file TOP_DEF]
set cell_lef [input_file CELL_LEF]

set insertion_limit 5.1
set skew_limit 0.6
set tap_spread_limit 0.060

# Design, parasitics and the mode's constraints
set slices [read_flat_design]

# With several corners loaded, the timer gives a divided clock the slow
# corner's latency up to its divider at the fast corner too, so every
# session times exactly one corner.
if {[llength [sta::scenes]] != 1} {
  error "clock report: [llength [sta::scenes]] corners loaded, not one"
}

# Arrival of a clock edge, midway between early and late, as the port
# budgets count it. Behind an odd number of inverters the rising register
# edge is the falling one.
proc mean_arrival {pin {edge rise}} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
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

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

source scripts/clock_walk.tcl

# Test clock select
# The select is the one cell on the top's clk network that takes inputs
# other than clk. The walk passes buffers, inverters and delay cells only,
# and stops at registers, clock gates and the slices' pins.
set selects {}
set visited {}
set front [get_ports clk]
while {[llength $front] > 0} {
  set next {}
  foreach driver $front {
    foreach pin [loads_of $driver] {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[level_of $cell_name] ne "top" || [dict exists $visited $cell_name]} {
        continue
      }
      dict set visited $cell_name 1
      if {[get_property $cell is_sequential]} {
        continue
      }
      set inputs [input_pins $cell]
      if {[llength $inputs] == 1} {
        lappend next {*}[output_pins $cell]
      } elseif {[llength $inputs] > 1 && [llength [output_pins $cell]] == 1} {
        dict set selects $cell_name [get_full_name $pin]
      }
    }
  }
  set front $next
}
if {[dict size $selects] != 1} {
  error "clock report: [dict size $selects] cells on the clk network take other inputs\
    ([join [dict keys $selects] {, }]), not one test clock select"
}
set select [get_cells [lindex [dict keys $selects] 0]]
set select_clock_input [lindex [dict values $selects] 0]
set select_output [output_pins $select]

# Divider flop and its clock buffer
# Back from the select's other inputs through buffers, exactly one of them
# leads to a register, the divider's output flop.
set divider_flop {}
foreach input [input_pins $select] {
  if {[get_full_name $input] eq $select_clock_input} {
    continue
  }
  set path {}
  set pin [driver_of $input]
  while {$pin ne "" && ![get_property $pin is_port]} {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential]} {
      if {$divider_flop ne ""} {
        error "clock report: two registers drive the test clock select, [get_full_name $divider_flop] and [get_full_name $cell]"
      }
      set divider_flop $cell
      set divider_path $path
      break
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      break
    }
    lappend path $cell
    set pin [driver_of [lindex [input_pins $cell] 0]]
  }
}
if {$divider_flop eq "" || [llength $divider_path] == 0} {
  error "clock report: no register drives [get_full_name $select] through a clock buffer"
}

# In func mode the generated clock names the divider's clock buffer, and
# the flop found from the select must be in its fan-in.
set flop_clock_pins {}
foreach pin [get_pins -of_objects $divider_flop] {
  if {[get_property $pin is_register_clock]} {
    lappend flop_clock_pins [get_full_name $pin]
  }
}
if {[llength $flop_clock_pins] == 0} {
  error "clock report: no clock reaches the divider flop [get_full_name $divider_flop]"
}
set generated {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    lappend generated $clock
  }
}
if {$mode eq "func"} {
  if {[llength $generated] != 1} {
    error "clock report: [llength $generated] generated clocks in func mode, not one"
  }
  set divided_clock [get_name [lindex $generated 0]]
  set source [get_property [lindex $generated 0] sources]
  set divider_buffer [get_cells -of_objects $source]
  if {[get_full_name $divider_buffer] ni [lmap cell $divider_path {get_full_name $cell}]} {
    error "clock report: $divided_clock is defined at [get_full_name $source], off the path from\
      [get_full_name $divider_flop] to the test clock select"
  }
  set dividers [lmap pin [get_fanin -to $source -flat -startpoints_only] {get_full_name $pin}]
  foreach pin $flop_clock_pins {
    if {$pin ni $dividers} {
      error "clock report: $pin is not in the fan-in of $divided_clock"
    }
  }
} else {
  if {[llength $generated] != 0} {
    error "clock report: a generated clock in $mode mode"
  }
  set divider_buffer [lindex $divider_path end]
  set dividers $flop_clock_pins
}

# Where the divider stands
# Cell centres from the top's DEF, with the cell sizes from the LEF
proc read_def_placement {path names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set channel [open $path]
  set placed [dict create]
  set section ""
  set statement ""
  while {[gets $channel line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        set ::def_units $units
      } elseif {[regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set ::die_box [list $x0 $y0 $x1 $y1]
      } elseif {[regexp {^COMPONENTS \d+} $line]} {
        set section components
      }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    append statement " $line"
    if {![string match "*;" [string trimright $line]]} {
      continue
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
          $statement -> name master x y orient]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $wanted $name]} {
        dict set placed $name [list $master $x $y $orient]
      }
    }
    set statement ""
  }
  close $channel
  if {![info exists ::def_units] || ![info exists ::die_box]} {
    error "clock report: no UNITS or DIEAREA in $path"
  }
  return $placed
}

proc read_cell_sizes {path masters} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set sizes [dict create]
  foreach master $masters {
    set start [string first "MACRO $master\n" $text]
    if {$start < 0 || ![regexp -start $start {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> width height]} {
      error "clock report: no size of $master in $path"
    }
    dict set sizes $master [list $width $height]
  }
  return $sizes
}

set divider_cells [list \
  "divider flop" $divider_flop \
  "clock buffer" $divider_buffer \
  "test select" $select]
set placed [read_def_placement $top_def [lmap {role cell} $divider_cells {get_full_name $cell}]]
set sizes [read_cell_sizes $cell_lef [lsort -unique [lmap {role cell} $divider_cells {get_property $cell ref_name}]]]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set centre_x [expr {($die_x0 + $die_x1) / 2.0 / $def_units}]
set centre_y [expr {($die_y0 + $die_y1) / 2.0 / $def_units}]
set locations {}
foreach {role cell} $divider_cells {
  set name [get_full_name $cell]
  if {![dict exists $placed $name]} {
    error "clock report: $name is not placed in $top_def"
  }
  lassign [dict get $placed $name] master x y orient
  if {$master ne [get_property $cell ref_name]} {
    error "clock report: $name is a $master in $top_def and a [get_property $cell ref_name] in the netlist"
  }
  lassign [dict get $sizes $master] width height
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  set x [expr {$x / double($def_units) + $width / 2.0}]
  set y [expr {$y / double($def_units) + $height / 2.0}]
  lappend locations [list $role $name $master $x $y [expr {hypot($x - $centre_x, $y - $centre_y)}]]
}

# AXI clock path
# Level by level from the select's output through buffers and clock gates
# to the registers. The AXI branch is the leading levels of repeaters named
# clock_axi, and the local tree follows it. Without such repeaters the
# select drives the local tree, and the branch ends at its output.
set polarity [dict create [get_full_name $select] rise]
set axi_sinks [dict create]
set leaf_cells [dict create]
set other_loads {}
set path_levels {}
set front [list $select_output]
while {[llength $front] > 0} {
  set next {}
  set level {}
  foreach driver $front {
    set driver_cell [get_full_name [get_cells -of_objects $driver]]
    set edge [dict get $polarity $driver_cell]
    foreach pin [loads_of $driver] {
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {[get_property $cell is_clock_gate] || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        if {[dict exists $polarity $cell_name]} {
          continue
        }
        set inverted [expr {[get_property $cell is_inverter] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
        dict set polarity $cell_name $inverted
        lappend level $cell
        lappend next {*}[output_pins $cell]
      } elseif {[get_property $pin is_register_clock]} {
        dict set axi_sinks [get_full_name $pin] $edge
        dict set leaf_cells $driver_cell 1
      } elseif {[llength [output_pins $cell]] > 0} {
        lappend other_loads [get_full_name $pin]
      }
    }
  }
  if {[llength $level] > 0} {
    lappend path_levels $level
  }
  set front $next
}
if {[dict size $axi_sinks] == 0} {
  error "clock report: no register is clocked from [get_full_name $select_output]"
}

proc output_arrival {cell} {
  return [mean_arrival [output_pins $cell] [dict get $::polarity [get_full_name $cell]]]
}

set select_arrival [output_arrival $select]
set branch_levels 0
foreach level $path_levels {
  set repeaters 0
  foreach cell $level {
    if {[string match clock_axi* [get_full_name $cell]]} {
      incr repeaters
    }
  }
  if {$repeaters == 0 || $repeaters != [llength $level]} {
    break
  }
  incr branch_levels
}
if {$branch_levels == 0} {
  set branch_end $select_arrival
} else {
  set branch_end [mean [lmap cell [lindex $path_levels $branch_levels-1] {output_arrival $cell}]]
}

# Register arrivals
# SRAMs, clock gates and the divider are no sinks of the tree, so they are
# left out. Registers behind a clock gate whose enable is tied off (the
# column link inputs of slices 0 and 3) see no clock, and are counted apart.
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
    foreach output [output_pins $cell] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    dict set arrivals $name [mean_arrival $pin]
  }
  return $arrivals
}

# In func mode the AXI registers are those on the divided clock, which must
# be the registers behind the select. In capture every register runs on
# clk, and those behind the select are the AXI registers.
if {$mode eq "func"} {
  set core_registers [register_arrivals clk]
  set axi_registers [register_arrivals $divided_clock]
  foreach name [dict keys $core_registers] {
    if {[dict exists $axi_sinks $name]} {
      error "clock report: $name is behind the test clock select but runs on clk"
    }
  }
  foreach name [dict keys $axi_registers] {
    if {![dict exists $axi_sinks $name]} {
      error "clock report: $name runs on $divided_clock but is not behind the test clock select"
    }
  }
} else {
  set core_registers {}
  set axi_registers {}
  dict for {name arrival} [register_arrivals clk] {
    if {[dict exists $axi_sinks $name]} {
      dict set axi_registers $name $arrival
    } else {
      dict set core_registers $name $arrival
    }
  }
}
if {[dict size $axi_registers] == 0} {
  error "clock report: no AXI register with a clock arrival"
}

set core_arrivals {}
dict for {name arrival} $core_registers {
  dict lappend core_arrivals [level_of $name] $arrival
}
foreach level [concat $slices top] {
  if {![dict exists $core_arrivals $level]} {
    error "clock report: no register of $level is clocked by clk"
  }
}
set all_core [dict values $core_registers]
set earliest [tcl::mathfunc::min {*}$all_core]
set latest [tcl::mathfunc::max {*}$all_core]
set skew [expr {$latest - $earliest}]

set all_axi [dict values $axi_registers]
set axi_earliest [tcl::mathfunc::min {*}$all_axi]
set axi_latest [tcl::mathfunc::max {*}$all_axi]
set axi_offset [expr {[mean $all_axi] - [mean $all_core]}]
set latest_with_axi [expr {max($latest, $axi_latest)}]
set skew_with_axi [expr {$latest_with_axi - min($earliest, $axi_earliest)}]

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
    set sum [expr {$sum + [mean_arrival $pin]}]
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

set report [open [input REPORT] w]
if {$mode eq "func"} {
  puts $report "Clock tree, corner $corner, functional mode, clk from its pin"
} else {
  puts $report "Clock tree, corner $corner, capture mode (test_mode high), clk from its pin"
}
puts $report "One corner per session: with several corners loaded, the timer gives a divided clock the slow\
  corner's latency up to its divider at the fast corner too."
if {$parasitics eq "estimate"} {
  puts $report "ESTIMATE: parasitics of some levels are estimated from placement, not extracted"
  puts "clock report: ESTIMATE, parasitics of some levels estimated from placement"
}
puts $report "netlists   [input TOP_NETLIST], [input SLICE_NETLIST]"
puts $report "top SPEF   [spef_text TOP_SPEF]"
puts $report "slice SPEF [spef_text SLICE_SPEF]"
puts $report "top DEF    $top_def"
puts $report "constraints [input SDC]"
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
if {$mode eq "func"} {
  puts $report "Rows u_slice0 to all hold the clk registers. The AXI registers run on $divided_clock,\
    the divider's source latency included:"
} else {
  puts $report "Rows u_slice0 to all hold the core registers. The AXI registers run on clk through the\
    test clock select:"
}
puts $report [format "  %-10s %9d %9s %9.3f %9.3f %9.3f %9.3f" axi [llength $all_axi] "" \
  $axi_earliest [mean $all_axi] $axi_latest [expr {$axi_latest - $axi_earliest}]]
puts $report [format "  AXI mean minus the mean of all levels: %+.3f ns" $axi_offset]
puts $report ""

puts $report [format "%-32s %9s %9s  %s" figure value limit result]
puts $report [format "%-32s %9.3f %9.3f  %s" "insertion delay (ns)" $latest $insertion_limit \
  [judge [expr {$latest <= $insertion_limit}]]]
puts $report [format "%-32s %9.3f %9.3f  %s" "skew, both levels (ns)" $skew $skew_limit \
  [judge [expr {$skew <= $skew_limit}]]]
puts $report [format "%-32s %9.1f %9.1f  %s" "tap spread (ps)" [expr {1000 * $tap_spread}] \
  [expr {1000 * $tap_spread_limit}] [judge [expr {$tap_spread <= $tap_spread_limit}]]]
puts $report [format "%-32s %9.3f %9.3f  %s" "insertion delay, with AXI (ns)" $latest_with_axi $insertion_limit \
  [judge [expr {$latest_with_axi <= $insertion_limit}]]]
puts $report [format "%-32s %9.3f %9.3f  %s" "skew, both levels, with AXI (ns)" $skew_with_axi $skew_limit \
  [judge [expr {$skew_with_axi <= $skew_limit}]]]
puts $report [format "%-32s %+9.3f %9s  %s" "AXI mean offset (ns)" $axi_offset - reported]
puts $report ""

puts $report [format "Divider and test clock select (um, cell centres; die centre %.2f, %.2f)" $centre_x $centre_y]
puts $report [format "  %-13s %-44s %-17s %9s %9s %12s" role instance cell x y "from centre"]
foreach row $locations {
  puts $report [format "  %-13s %-44s %-17s %9.2f %9.2f %12.2f" {*}$row]
}
if {$mode eq "func"} {
  puts $report "  $divided_clock is defined at [get_full_name $source]"
}
puts $report ""

puts $report "AXI clock path from the test clock select (ns at each output, midway between early and late)"
puts $report [format "  select output %s: %.3f" [get_full_name $select_output] $select_arrival]
if {$branch_levels == 0} {
  puts $report "  AXI branch: no clock_axi repeater, the select drives the local tree"
} else {
  puts $report "  AXI branch: $branch_levels levels of clock_axi repeaters"
}
puts $report [format "  branch end: %.3f, %.3f after the select's output" $branch_end [expr {$branch_end - $select_arrival}]]
puts $report [format "  %-5s %-6s %5s %5s %9s %9s %9s  %s" level part cells leaf earliest mean latest "cell types"]
set level_number 0
foreach level $path_levels {
  incr level_number
  set arrivals [lmap cell $level {output_arrival $cell}]
  set leaves 0
  foreach cell $level {
    if {[dict exists $leaf_cells [get_full_name $cell]]} {
      incr leaves
    }
  }
  set types {}
  foreach cell $level {
    dict incr types [get_property $cell ref_name]
  }
  set part [expr {$level_number <= $branch_levels ? "branch" : "local"}]
  puts $report [format "  %-5d %-6s %5d %5d %9.3f %9.3f %9.3f  %s" $level_number $part [llength $level] $leaves \
    [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [join [lmap {type count} [lsort -stride 2 $types] {string cat "$type x$count"}] {, }]]
  if {$part eq "branch"} {
    puts $report "        [join [lmap cell $level {get_full_name $cell}] {, }]"
  }
}
set uncounted [lmap name [dict keys $axi_sinks] {
  if {[dict exists $axi_registers $name]} {
    continue
  }
  set name
}]
puts $report "  [dict size $leaf_cells] leaf buffers drive [dict size $axi_sinks] register and latch clock pins,\
  [llength $uncounted] of them outside the AXI row[expr {[llength $uncounted] ? " ([join [lrange $uncounted 0 2] {, }])" : ""}];\
  other loads: [llength $other_loads]"
puts $report ""

puts $report "Divider registers left out: [join $dividers {, }]"
puts $report "Registers with a stopped clock: [llength $stopped][expr {[llength $stopped] ? ", such as [lindex $stopped 0]" : ""}]"
puts $report ""
puts $report "Skew between related registers, with uncertainty and CRPR, for comparison"
puts $report [string trim $related_skew]
close $report

set summary [format "insertion %.3f ns, skew %.3f ns, tap spread %.1f ps, skew with AXI %.3f ns, AXI offset %+.3f ns, %d limits missed" \
  $latest $skew [expr {1000 * $tap_spread}] $skew_with_axi $axi_offset $misses]
if {$mode eq "func"} {
  puts "clock report $corner: $summary"
} else {
  puts "clock report $corner $mode: $summary"
}
if {$misses > 0} {
  exit 1
}
