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

# Worst path of a query, as {slack startpoint endpoint CRPR}, or {} when none
proc worst_path {delay args} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property $path_end startpoint] [get_property $path_end endpoint] \
        [sta::time_sta_ui [$path_end crpr]]]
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

# Worst paths by group
# AXI registers are the registers that the AXI clock select reaches through
# the clock tree. In func they must be exactly the registers on the divided
# clock that the select carries. The test modes pass clk through the
# select, so there the fan-out alone finds them.
set axi_clock_select u_clock_root.u_axi_clock_select.u_cell/X
set select_pin [get_pins -quiet $axi_clock_select]
if {$select_pin eq ""} {
  error "flat timing: no AXI clock select pin $axi_clock_select"
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set axi_cells {}
set axi_registers {}
set visited {}
set drivers [list $select_pin]
while {[llength $drivers] > 0} {
  set drivers [lassign $drivers driver]
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set name [get_full_name $load]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    if {[get_property $load is_hierarchical]} {
      error "flat timing: the AXI clock enters $name, which the fan-out does not follow"
    }
    set cell [get_cells -of_objects $load]
    set cell_name [get_full_name $cell]
    if {[dict exists $registers $cell_name]} {
      if {[get_property $load is_register_clock]} {
        dict set axi_cells $cell_name 1
        lappend axi_registers $cell_name
      }
      continue
    }
    if {[get_property $cell is_clock_gate]} {
      dict set axi_cells $cell_name 1
    }
    lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
if {[llength $axi_registers] == 0} {
  error "flat timing: the AXI clock select $axi_clock_select reaches no register"
}

if {$mode eq "func"} {
  set select_clocks [get_property $select_pin clocks]
  if {[llength $select_clocks] != 1 || ![get_property [lindex $select_clocks 0] is_generated]} {
    error "flat timing: in func the AXI clock select carries [lmap clock $select_clocks {get_name $clock}], not the divided clock"
  }
  set axi_clock [get_name [lindex $select_clocks 0]]
  set on_axi_clock [lsort [lmap cell [all_registers -clock $axi_clock -cells] {get_full_name $cell}]]
  if {$on_axi_clock ne [lsort -unique $axi_registers]} {
    error "flat timing: [llength $on_axi_clock] registers are on $axi_clock, but the clock select reaches [llength $axi_registers]"
  }
  set axi_source "the same as the registers on $axi_clock"
} else {
  set select_clocks [lmap clock [get_property $select_pin clocks] {get_name $clock}]
  if {[llength $select_clocks] == 0} {
    set select_clocks none
  }
  set axi_source "clock at the select in $mode: [join $select_clocks {, }]"
}

# Sides of a group
# Launching registers by their clock pins, capturing ones by their data,
# reset and clock gate enable pins, each by level and by AXI or core.
proc cell_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

set enables [get_pins -of_objects [get_cells -hierarchical -filter "is_clock_gate == 1" *] \
  -filter "direction == input && is_clock == 0"]
set ends $end_pins
set start_domains {}
set end_domains {}
foreach pin $enables {
  dict lappend ends [level_of [get_full_name $pin]] $pin
}
foreach pin [all_registers -clock_pins] {
  set domain [expr {[dict exists $axi_cells [cell_of [get_full_name $pin]]] ? "axi" : "core"}]
  dict lappend start_domains $domain $pin
}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] $enables] {
  set domain [expr {[dict exists $axi_cells [cell_of [get_full_name $pin]]] ? "axi" : "core"}]
  dict lappend end_domains $domain $pin
}

proc pins_at {sides names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[dict get $sides $name]
  }
  return $pins
}

set all_levels [concat top $slices]
set group_queries {}
foreach slice $slices {
  dict lappend group_queries within-slice [list -from [dict get $start_pins $slice] -to [dict get $ends $slice]]
}
dict lappend group_queries within-top [list -from [dict get $start_pins top] -to [dict get $ends top]]
dict lappend group_queries top-to-slice [list -from [dict get $start_pins top] -to [pins_at $ends $slices]]
dict lappend group_queries slice-to-top [list -from [pins_at $start_pins $slices] -to [dict get $ends top]]
foreach slice $slices {
  dict lappend group_queries slice-to-slice [list -from [dict get $start_pins $slice] \
    -to [pins_at $ends [lsearch -all -inline -not -exact $slices $slice]]]
}
dict lappend group_queries input-to-register [list -from [all_inputs -no_clocks] -to [pins_at $ends $all_levels]]
dict lappend group_queries register-to-output [list -from [pins_at $start_pins $all_levels] -to [all_outputs]]
dict lappend group_queries axi-to-core [list -from [pins_at $start_domains axi] -to [pins_at $end_domains core]]
dict lappend group_queries core-to-axi [list -from [pins_at $start_domains core] -to [pins_at $end_domains axi]]

# Worst path of each group and check
set group_worst {}
dict for {group queries} $group_queries {
  foreach delay {max min} {
    set worst {}
    foreach query $queries {
      set path [worst_path $delay {*}$query]
      if {$path ne "" && ($worst eq "" || [lindex $path 0] < [lindex $worst 0])} {
        set worst $path
      }
    }
    dict set group_worst $group $delay $worst
  }
}

# Reason for a group without a path
proc any_clocked {pins} {
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      return 1
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
      if {[llength [get_property $clock_pin clocks]] > 0} {
        return 1
      }
    }
  }
  return 0
}

proc no_path_reason {queries} {
  set from {}
  set to {}
  foreach query $queries {
    lappend from {*}[dict get $query -from]
    lappend to {*}[dict get $query -to]
  }
  if {![any_clocked $from]} {
    return "no clock reaches its launching registers in this mode"
  }
  if {![any_clocked $to]} {
    return "no clock reaches its capturing registers in this mode"
  }
  return "no timed path joins its two sides"
}

# Path details from the expanded report
# The launch clock path is the part of the launch that comes before the
# startpoint. An input's delay counts from a register's clock arrival, which
# the timer takes as the port's own reference and gives no CRPR credit, so
# an input path has no launch clock path here.
proc path_details {delay start end slack crpr} {
  set text [report_text report_checks -path_delay $delay -from $start -to $end \
    -format full_clock_expanded -digits 4 -group_path_count 1 -sort_by_slack]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set number {-?[0-9]+\.[0-9]+}
  if {![regexp -line {^Startpoint: (\S+)} $text -> startpoint]} {
    error "flat timing: no startpoint in the report of $start_name -> $end_name"
  }

  set section launch
  set launch {}
  set capture {}
  set start_index -1
  set text_slack ""
  set text_crpr ""
  foreach line [split $text \n] {
    if {[regexp "^\\s*($number)\\s+slack \\(" $line -> text_slack]} {
      break
    }
    if {[string match "*data arrival time*" $line] && $section eq "launch"} {
      set section capture
      continue
    }
    if {[string match "*data required time*" $line]} {
      set section done
      continue
    }
    if {[regexp "^\\s*$number\\s+$number\\s+\[\\^v\]?\\s*input external delay" $line] && $section eq "launch"} {
      set launch {}
      continue
    }
    if {[regexp "^\\s*($number)\\s+$number\\s+clock reconvergence pessimism" $line -> text_crpr]} {
      continue
    }
    if {![regexp "^\\s*$number\\s+$number\\s+\[\\^v\]\\s+(\\S+)\\s+\\((\\S+)\\)\\s*$" $line -> pin]} {
      continue
    }
    if {$section eq "launch"} {
      if {$pin eq $start_name} {
        set start_index [llength $launch]
      }
      lappend launch $pin
    } elseif {$section eq "capture"} {
      lappend capture $pin
    }
  }

  if {$text_slack eq "" || abs($text_slack - $slack) > 0.0001} {
    error "flat timing: the report of $start_name -> $end_name gives slack '$text_slack', not [format %.4f $slack]"
  }
  if {$start_index < 0 || [lindex $launch end] ne $end_name} {
    error "flat timing: no data path from $start_name to $end_name in its report"
  }
  if {$text_crpr eq ""} {
    set text_crpr 0.0
  }
  if {abs(abs($text_crpr) - abs($crpr)) > 0.0001} {
    error "flat timing: the report of $start_name -> $end_name gives CRPR $text_crpr, the path [format %.4f $crpr]"
  }

  set depth [expr {[llength $launch] - $start_index - 2}]
  set launch_clock [lrange $launch 0 [expr {$start_index - 1}]]
  set common none
  foreach launch_pin $launch_clock capture_pin $capture {
    if {$launch_pin eq "" || $launch_pin ne $capture_pin} {
      break
    }
    set common $launch_pin
  }
  if {$common eq "none" && abs($crpr) > 0.0001} {
    error "flat timing: $start_name -> $end_name has a CRPR credit of [format %.4f $crpr] ns but no common clock pin"
  }
  return [list $startpoint $depth $common]
}

set worst_paths [open [input WORST_PATHS] w]
puts $worst_paths "Worst path of each group, mode $mode, corner $corner"
puts $worst_paths "Written by scripts/flat_timing.tcl in make flat-timing, with the inputs of [file tail [input REPORT]]"
puts $worst_paths "AXI registers: [llength $axi_registers], reached from $axi_clock_select, $axi_source"
puts $worst_paths ""
set columns "%-7s %-6s %-5s %-18s %8s %5s %6s  %-34s %s -> %s"
puts $worst_paths [format $columns mode corner check group "slack ns" depth "CRPR" "common point" startpoint endpoint]

set failed_groups 0
set group_floor(max) {}
set group_floor(min) {}
foreach delay {max min} check {setup hold} {
  dict for {group queries} $group_queries {
    set worst [dict get $group_worst $group $delay]
    if {$worst eq ""} {
      puts $worst_paths [format "%-7s %-6s %-5s %-18s %8s  FAIL, no path: %s" $mode $corner $check $group none \
        [no_path_reason $queries]]
      puts "flat timing: $group has no $check path in $mode $corner"
      incr failed_groups
      continue
    }
    lassign $worst slack start end crpr
    lassign [path_details $delay $start $end $slack $crpr] startpoint depth common
    puts $worst_paths [format $columns $mode $corner $check $group [format %.3f $slack] $depth \
      [format %.3f [expr {abs($crpr)}]] $common $startpoint [get_full_name $end]]
    if {$group_floor($delay) eq "" || $slack < [lindex $group_floor($delay) 0]} {
      set group_floor($delay) [list $slack $group]
    }
  }
}

# Every path of the block must fall in a group
puts $worst_paths ""
foreach delay {max min} check {setup hold} wns [list $setup_wns $hold_wns] {
  if {$group_floor($delay) eq "" || [lindex $group_floor($delay) 0] > $wns + 0.0005} {
    lassign [worst_path $delay] slack start end
    puts $worst_paths [format "FAIL, the worst %s path (%.3f ns, %s -> %s) is in no group" $check $slack \
      [get_full_name $start] [get_full_name $end]]
    puts "flat timing: the worst $check path in $mode $corner is in no group"
    incr failed_groups
  } else {
    puts $worst_paths [format "The worst %s path of the block (%.3f ns) is in %s." $check $wns [lindex $group_floor($delay) 1]]
  }
}
close $worst_paths

set floors {}
foreach delay {max min} check {setup hold} {
  if {$group_floor($delay) eq ""} {
    lappend floors "no $check path"
  } else {
    lappend floors [format "%s %.3f ns in %s" $check {*}$group_floor($delay)]
  }
}
puts [format "worst paths %s %s: %d groups, %s, %d failed" $mode $corner [dict size $group_queries] \
  [join $floors {, }] $failed_groups]
if {$misses > 0 || $failed_groups > 0} {
  exit 1
}
