# Static drop of the slice's grid added to the top's drop at each slice copy

set report_name "ir share"
source scripts/report_inputs.tcl

set level [input LEVEL]
if {$level ni {slice top}} {
  error "ir share: LEVEL is $level, not slice or top"
}
set parasitics [input PARASITICS]
if {$parasitics ni {extracted estimate}} {
  error "ir share: PARASITICS is $parasitics, not extracted or estimate"
}
set rail_limit_pct 3.0
set supplies {VDD VSS}

# Design, views and wires
set layout [input_file LAYOUT]
if {[file extension $layout] eq ".def"} {
  read_lef [input_file TECH_LEF]
  read_lef [input_file CELL_LEF]
  foreach lef [input MACRO_LEFS] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set libs [input LIBS]
foreach lib $libs {
  if {![file readable $lib]} {
    error "ir share: library $lib is not there"
  }
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [input_file SDC]
if {$parasitics eq "extracted"} {
  read_spef [input_file SPEF]
} else {
  estimate_parasitics -placement
}

# Supply voltage of the corner, as the cell library gives it
set channel [open [lindex $libs 0]]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text line supply]} {
  error "ir share: no nom_voltage in [lindex $libs 0]"
}

proc report_text {args} {
  sta::redirect_string_begin
  uplevel 1 $args
  return [sta::redirect_string_end]
}

# Power
# Every copy of the slice draws the power of the slice's own analysis,
# which the top's timing view of the slice does not carry.
set slice_figures {}
if {$level eq "top"} {
  set channel [open [input_file SLICE_FIGURES]]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      dict set slice_figures {*}$line
    }
  }
  close $channel
  foreach key {power_w drop_VDD_v drop_VSS_v} {
    if {![dict exists $slice_figures $key]} {
      error "ir share: no $key in [input SLICE_FIGURES]"
    }
  }
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq [input SLICE]} {
      lappend slices [$inst getName]
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $slice_figures power_w]
    }
  }
  if {[llength $slices] == 0} {
    error "ir share: no instance of [input SLICE] in $layout"
  }
  set slices [lsort $slices]
}

# Drop of each supply net, fed over the top layer of its grid, which holds
# the level's supply pins
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set out [input OUT_DIR]
foreach net $supplies {
  set text [report_text analyze_power_grid -net $net -source_type FULL -voltage_file $out/$level.$net.csv]
  if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+)} $text line value]} {
    error "ir share: no worst drop of $net in: $text"
  }
  set drop($net) $value
  if {![regexp -line {^Total power\s*:\s*(\S+)} $text line power]} {
    error "ir share: no total power for $net in: $text"
  }
}

set channel [open [input FIGURES] w]
puts $channel "layout $layout"
puts $channel "supply_v $supply"
puts $channel "power_w $power"
foreach net $supplies {
  puts $channel "drop_${net}_v $drop($net)"
}
close $channel

if {$level eq "slice"} {
  puts [format "ir share slice: %.3f W, VDD %.2f mV, VSS %.2f mV" $power \
    [expr {1000 * $drop(VDD)}] [expr {1000 * $drop(VSS)}]]
  exit 0
}

# Top's drop at each slice copy
# The solver gives one node for each copy's supply pin.
foreach net $supplies {
  set channel [open $out/top.$net.csv]
  gets $channel header
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {$instance in $slices && $terminal eq $net} {
      set at_copy($instance,$net) [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    }
  }
  close $channel
  foreach slice $slices {
    if {![info exists at_copy($slice,$net)]} {
      error "ir share: no $net node of $slice in $out/top.$net.csv"
    }
  }
}

# Report
set misses 0
set report [open [input REPORT] w]
puts $report "Static drop of both levels added, at each slice copy"
if {$parasitics eq "estimate"} {
  puts $report "ESTIMATE: power from parasitics estimated from placement, not extracted"
  puts "ir share: ESTIMATE, power from parasitics estimated from placement, not extracted"
}
puts $report "slice layout [dict get $slice_figures layout], top layout $layout"
puts $report [format "supply %.2f V, the timer's default activity, slice %.3f W per copy, block %.3f W" \
  $supply [dict get $slice_figures power_w] $power]
puts $report ""
puts $report [format "%-22s %10s %10s %10s %10s %8s  %s" "copy and net" "top (mV)" "slice (mV)" "sum (mV)" "sum (%)" limit result]
foreach slice $slices {
  foreach net $supplies {
    set top_mv [expr {1000 * $at_copy($slice,$net)}]
    set slice_mv [expr {1000 * [dict get $slice_figures drop_${net}_v]}]
    set sum_pct [expr {100 * ($top_mv + $slice_mv) / (1000 * $supply)}]
    if {$sum_pct <= $rail_limit_pct} {
      set verdict pass
    } else {
      set verdict FAIL
      incr misses
    }
    puts $report [format "%-22s %10.2f %10.2f %10.2f %10.3f %8.1f  %s" "$slice $net" $top_mv $slice_mv \
      [expr {$top_mv + $slice_mv}] $sum_pct $rail_limit_pct $verdict]
  }
}
puts $report ""
puts $report "Worst drop of each level's own grid (the shares that each level's sign-off run judges)"
foreach net $supplies {
  puts $report [format "  %-4s slice %6.2f mV (%.3f %%), top %6.2f mV (%.3f %%)" $net \
    [expr {1000 * [dict get $slice_figures drop_${net}_v]}] [expr {100 * [dict get $slice_figures drop_${net}_v] / $supply}] \
    [expr {1000 * $drop($net)}] [expr {100 * $drop($net) / $supply}]]
}
close $report

puts "ir share top: [llength $slices] copies, $misses rails over $rail_limit_pct %"
if {$misses > 0} {
  exit 1
}
