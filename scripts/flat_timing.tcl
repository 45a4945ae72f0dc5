# Flat timing of the top and its slices, one corner and one mode per session

set report_name "flat timing"
source scripts/report_inputs.tcl

# Estimate step
# Before a level is extracted, its placed database gives estimated SPEF
# files, one per corner, and the netlist that goes with them. The flat
# sessions then read these in place of extracted ones.
if {[info exists ::env(ESTIMATE_LAYOUT)]} {
  source flow/lib/common.tcl
  source [input FLOW_DIR]/setup.tcl
  # Propagated clocks and a free scan_en, so that clock nets and the
  # scan_en tree get estimates too. The estimator skips ideal and constant nets.
  set ::clock_tree_built 1
  set ::env(SCAN_EN_FREE) 1
  set layout [input_file ESTIMATE_LAYOUT]
  if {[file extension $layout] eq ".def"} {
    read_views
    read_def $layout
    read_timing_views
    read_sdc [input_file SDC]
    set_extraction_rules_file [input_file RCX_RULES]
  } else {
    load_design $layout
  }
  apply_block_settings
  estimate_parasitics -placement -spef_file [input ESTIMATE_SPEF]
  write_verilog -remove_cells {sg13g2_fill* sg13g2_decap* sg13g2_antennanp} [input ESTIMATE_NETLIST]
  exit 0
}

set corner [input CORNER]
set mode [input MODE]
set parasitics [input PARASITICS]
if {$parasitics ni {extracted estimate}} {
  error "flat timing: PARASITICS is $parasitics, not extracted or estimate"
}

set hold_buffer_pattern {^hold[0-9]+$}
set tap_spread_limit 0.060
set hold_share_limit 8.0

# Design, parasitics, constraints
set slices [read_flat_design]

# Text of a report command, for parsing
proc report_text {args} {
  sta::redirect_string_begin
  uplevel 1 $args
  return [sta::redirect_string_end]
}

proc figure_from {text pattern what} {
  if {![regexp -line $pattern $text line value]} {
    error "flat timing: no $what in: [string range $text 0 200]"
  }
  return $value
}

set number {(-?[0-9.]+(?:e[-+]?[0-9]+)?)}
set setup_wns [figure_from [report_text report_worst_slack -max -digits 4] "^worst slack max $number" "setup slack"]
set hold_wns [figure_from [report_text report_worst_slack -min -digits 4] "^worst slack min $number" "hold slack"]
set setup_tns [figure_from [report_text report_tns -max -digits 4] "^tns max $number" "setup TNS"]
set hold_tns [figure_from [report_text report_tns -min -digits 4] "^tns min $number" "hold TNS"]

set unannotated [figure_from [report_text report_parasitic_annotation] \
  {([0-9]+) unannotated} "parasitic annotation count"]

# Cross-partition paths
# Paths are sorted by the level of their start and end registers. The
# slices' boundary pins would serve less well: where a link net joins two
# slices directly, both pins fall on one wire and the timer finds no path
# through the pair.
proc level_of {name} {
  foreach slice $::slices {
    if {[string first "$slice/" $name] == 0} {
      return $slice
    }
  }
  return top
}

set start_pins {}
foreach pin [all_registers -clock_pins] {
  dict lappend start_pins [level_of [get_full_name $pin]] $pin
}
set end_pins {}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
  dict lappend end_pins [level_of [get_full_name $pin]] $pin
}
foreach level [concat top $slices] {
  if {![dict exists $start_pins $level] || ![dict exists $end_pins $level]} {
    error "flat timing: $level has no registers"
  }
}

# Worst path of a query, as {slack startpoint endpoint}, or {} when none
proc worst_path {delay args} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property $path_end startpoint] [get_property $path_end endpoint]]
    }
  }
  return $worst
}

set crossings {}
foreach from $slices {
  foreach to [concat $slices top] {
    if {$from ne $to} {
      lappend crossings "$from -> $to" [list -from [dict get $start_pins $from] -to [dict get $end_pins $to]]
    }
  }
  lappend crossings "top -> $from" [list -from [dict get $start_pins top] -to [dict get $end_pins $from]]
}

set crossing_rows {}
set worst_crossing(max) {}
set worst_crossing(min) {}
foreach {name query} $crossings {
  set row [list $name]
  foreach delay {max min} {
    set worst [worst_path $delay {*}$query]
    lappend row $worst
    if {$worst ne "" && ($worst_crossing($delay) eq "" || [lindex $worst 0] < [lindex $worst_crossing($delay) 1])} {
      set worst_crossing($delay) [concat [list $name] $worst]
    }
  }
  lappend crossing_rows $row
}
if {$worst_crossing(max) eq ""} {
  error "flat timing: no timed path crosses a partition boundary"
}

# Tap arrivals
# A slice's tap is its clk pin. The arrival is taken at the cell inputs that
# the pin drives inside the slice, midway between early and late.
proc mean_rise_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $early > $late} {
    error "flat timing: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set taps {}
foreach slice $slices {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    error "flat timing: nothing inside $slice is driven from its clk pin"
  }
  set sum 0.0
  foreach pin $loads {
    set sum [expr {$sum + [mean_rise_arrival $pin]}]
  }
  dict set taps $slice [list [expr {$sum / [llength $loads]}] [llength $loads]]
}
set tap_times [lmap {slice tap} $taps {lindex $tap 0}]
set tap_spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]

# Hold buffers
# Hold repair names its buffers holdN. Their share counts every copy of the
# slice, against the standard-cell area of the whole block, SRAMs left out.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set lib_cell_area {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set ref [get_property $inst ref_name]
  if {![dict exists $lib_cell_area $ref]} {
    set lib_cell [get_lib_cells -of_objects $inst]
    if {$lib_cell eq ""} {
      error "flat timing: cell $ref of [get_full_name $inst] has no library view"
    }
    if {[get_name [get_property $lib_cell library]] eq $cell_library} {
      dict set lib_cell_area $ref [get_property $lib_cell area]
    } else {
      dict set lib_cell_area $ref 0.0
    }
  }
  set area [dict get $lib_cell_area $ref]
  set cell_area [expr {$cell_area + $area}]
  # Slice netlists keep the unit path in the instance name
  if {[regexp $hold_buffer_pattern [lindex [split [get_name $inst] /] end]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0.0} {
  error "flat timing: no standard-cell area"
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]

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
puts $report "Flat timing, mode $mode, corner $corner"
if {$parasitics eq "estimate"} {
  puts $report "ESTIMATE: parasitics of some levels are estimated from placement, not extracted"
  puts "flat timing: ESTIMATE, parasitics of some levels estimated from placement"
}
puts $report "top netlist   [input TOP_NETLIST]"
puts $report "top SPEF      [spef_text TOP_SPEF]"
puts $report "slice netlist [input SLICE_NETLIST]"
puts $report "slice SPEF    [spef_text SLICE_SPEF], read for [join $slices {, }]"
puts $report "constraints   [input SDC]"
puts $report "nets without parasitics: $unannotated"
puts $report ""
puts $report [format "%-34s %12s %12s  %s" figure value limit result]
puts $report [format "%-34s %12.3f %12s  %s" "setup WNS (ns)" $setup_wns ">= 0" [judge [expr {$setup_wns >= 0}]]]
puts $report [format "%-34s %12.3f %12s" "setup TNS (ns)" $setup_tns ""]
puts $report [format "%-34s %12.3f %12s  %s" "hold WNS (ns)" $hold_wns ">= 0" [judge [expr {$hold_wns >= 0}]]]
puts $report [format "%-34s %12.3f %12s" "hold TNS (ns)" $hold_tns ""]
puts $report [format "%-34s %12.1f %12.1f  %s" "tap spread (ps)" [expr {1000 * $tap_spread}] \
  [expr {1000 * $tap_spread_limit}] [judge [expr {$tap_spread <= $tap_spread_limit}]]]
puts $report [format "%-34s %12.2f %12.1f  %s" "hold buffer share (% of cell area)" $hold_share \
  $hold_share_limit [judge [expr {$hold_share <= $hold_share_limit}]]]
puts $report ""

puts $report "Tap arrivals (ns, midway between early and late)"
dict for {slice tap} $taps {
  puts $report [format "  %-10s %8.3f   (%d loads)" $slice {*}$tap]
}
puts $report ""

puts $report [format "Hold buffers: %d cells, %.0f um2 of %.0f um2" $hold_count $hold_area $cell_area]
puts $report ""

puts $report "Cross-partition paths, worst slack (ns)"
puts $report [format "  %-22s %9s %9s  %s" between setup hold "worst setup path"]
foreach row $crossing_rows {
  lassign $row name setup hold
  set texts {}
  foreach worst [list $setup $hold] {
    if {$worst eq ""} {
      lappend texts none
    } else {
      lappend texts [format %.3f [lindex $worst 0]]
    }
  }
  if {$setup eq ""} {
    lappend texts ""
  } else {
    lappend texts "[get_full_name [lindex $setup 1]] -> [get_full_name [lindex $setup 2]]"
  }
  puts $report [format "  %-22s %9s %9s  %s" $name {*}$texts]
}
puts $report ""
foreach delay {max min} side {setup hold} {
  if {$worst_crossing($delay) eq ""} {
    continue
  }
  lassign $worst_crossing($delay) name slack start end
  puts $report "Worst cross-partition $side path ($name, slack [format %.3f $slack] ns)"
  puts $report [report_text report_checks -path_delay $delay -from $start -to $end \
    -format full_clock_expanded -digits 3]
}
foreach delay {max min} side {setup hold} {
  lassign [worst_path $delay] slack start end
  puts $report "Worst $side path of the block (slack [format %.3f $slack] ns)"
  puts $report [report_text report_checks -path_delay $delay -from $start -to $end \
    -format full_clock_expanded -digits 3]
}
close $report

puts [format "flat timing %s %s: setup %.3f ns, hold %.3f ns, tap spread %.1f ps, hold buffers %.2f%%, %d limits missed" \
  $mode $corner $setup_wns $hold_wns [expr {1000 * $tap_spread}] $hold_share $misses]
if {$misses > 0} {
  exit 1
}
