# Spare-cell islands of one level, from its database

set report_name "spare report"
source scripts/report_inputs.tcl
source flow/lib/common.tcl
source flow/lib/spares.tcl

set level [input LEVEL]
if {$level ni {slice top}} {
  error "spare report: LEVEL is $level, not slice or top"
}
set share_min_pct 1.0
set share_max_pct 3.0
set distance_limit_um 250.0
set left_out_cells {sg13g2_fill* sg13g2_decap* sg13g2_antennanp}
set diode_cells {sg13g2_antennanp}

# A check that cannot run fails the level, with its reason in the report
# and in the verdict line.
proc give_up {reason} {
  set report [open [input REPORT] w]
  puts $report "Spare cells of the $::level, from [input LAYOUT]"
  puts $report "FAIL: $reason"
  close $report
  puts "spare report $::level: FAIL, $reason"
  exit 1
}

set layout [input LAYOUT]
if {![file readable $layout]} {
  give_up "the layout $layout is not there"
}
if {[file extension $layout] ne ".odb"} {
  give_up "the layout $layout is no database"
}
if {[catch {read_db $layout} message]} {
  give_up "cannot read $layout: $message"
}
foreach lib [input LIBS] {
  if {![file readable $lib]} {
    give_up "the library $lib is not there"
  }
  read_liberty $lib
}
if {![file readable [input SDC]]} {
  give_up "the constraints [input SDC] are not there"
}
read_sdc [input SDC]

proc um2 {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Spares, registers and the standard-cell area
# Fill, decap and antenna diode cells are left out of the area, and so are
# SRAMs and slices.
set cell_area 0.0
set diode_area 0.0
set spares {}
set spare_area 0.0
set unparsed {}
set registers {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master isPad]} {
    continue
  }
  if {[matches_any [$master getName] $diode_cells]} {
    set diode_area [expr {$diode_area + [um2 $master]}]
  }
  if {![$master isFiller] && ![matches_any [$master getName] $left_out_cells]} {
    set cell_area [expr {$cell_area + [um2 $master]}]
  }
  if {[string match spare_* $name]} {
    if {![regexp {^spare_(.+)_[0-9]+$} $name -> island]} {
      lappend unparsed $name
      continue
    }
    lappend spares [list $name [$master getName] $island {*}[centre $inst]]
    set spare_area [expr {$spare_area + [um2 $master]}]
  } elseif {[$master isSequential]} {
    lappend registers [list $name {*}[centre $inst]]
  }
}
if {[llength $unparsed] > 0} {
  give_up "[llength $unparsed] spare names without an island, such as [join [lrange $unparsed 0 2] {, }]"
}
if {[llength $spares] == 0} {
  give_up "no spare cells (instances spare_*) in $layout"
}
if {[llength $registers] == 0} {
  give_up "no registers in $layout"
}
if {$cell_area <= 0.0} {
  give_up "no standard cells in $layout"
}

# Islands, each centred on the bounding box of its cells
set island_cells [dict create]
foreach spare $spares {
  lassign $spare name cell island x y
  dict lappend island_cells $island $name
}
set island_centres {}
foreach island [dict keys $island_cells] {
  set x_min inf
  set y_min inf
  set x_max -inf
  set y_max -inf
  foreach name [dict get $island_cells $island] {
    set box [[[block] findInst $name] getBBox]
    set x_min [expr {min($x_min, [microns [$box xMin]])}]
    set y_min [expr {min($y_min, [microns [$box yMin]])}]
    set x_max [expr {max($x_max, [microns [$box xMax]])}]
    set y_max [expr {max($y_max, [microns [$box yMax]])}]
  }
  lappend island_centres [list $island [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
}

# The farthest of the points {name x y} from its nearest target {name x y},
# as {distance point target}
proc farthest {points targets} {
  set worst [list -1.0 "" ""]
  foreach point $points {
    lassign $point name x y
    set best inf
    set nearest ""
    foreach target $targets {
      set distance [expr {abs($x - [lindex $target 1]) + abs($y - [lindex $target 2])}]
      if {$distance < $best} {
        set best $distance
        set nearest [lindex $target 0]
      }
    }
    if {$best > [lindex $worst 0]} {
      set worst [list $best $name $nearest]
    }
  }
  return $worst
}

# Spare map for the hand-off, with each flop's clock from the constraints
set map [input MAP]
file delete $map
if {[catch {write_spare_map $map} message]} {
  give_up "cannot write the spare map: $message"
}

# The layout's own spare map against the database
proc read_map {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set entries [dict create]
  if {[lindex $lines 0] ne "instance\tcell\tisland\tclock\tx\ty"} {
    return -code error "$file has no spare map header"
  }
  foreach line [lrange $lines 1 end] {
    dict set entries [lindex [split $line \t] 0] $line
  }
  return $entries
}

set database_map [read_map $map]
set flow_map_file [input FLOW_MAP]
set map_faults {}
if {![file readable $flow_map_file]} {
  lappend map_faults "the layout's spare map $flow_map_file is not there"
} elseif {[catch {read_map $flow_map_file} flow_map]} {
  lappend map_faults $flow_map
} else {
  set missing [dict create]
  set differing {}
  dict for {name line} $flow_map {
    if {![dict exists $database_map $name]} {
      dict lappend missing [lindex [split $line \t] 2] $name
    } elseif {[dict get $database_map $name] ne $line} {
      lappend differing $name
    }
  }
  dict for {island names} $missing {
    set left 0
    if {[dict exists $island_cells $island]} {
      set left [llength [dict get $island_cells $island]]
    }
    if {$left == 0} {
      lappend map_faults "island $island has none of its [llength $names] cells in the database"
    } else {
      lappend map_faults "island $island lacks [llength $names] cells, such as [lindex $names 0]"
    }
  }
  if {[llength $differing] > 0} {
    lappend map_faults "[llength $differing] cells differ in cell, clock or place, such as [lindex $differing 0]"
  }
  set extra {}
  foreach name [dict keys $database_map] {
    if {![dict exists $flow_map $name]} {
      lappend extra $name
    }
  }
  if {[llength $extra] > 0} {
    lappend map_faults "[llength $extra] spares are not in the layout's map, such as [lindex $extra 0]"
  }
}

# Figures and limits
set result_widths {46 12}

set island_count [dict size $island_cells]
set sizes [lsort -integer [lmap island [dict keys $island_cells] {llength [dict get $island_cells $island]}]]
set share [expr {100.0 * $spare_area / $cell_area}]
lassign [farthest $registers $island_centres] distance far_register far_island

result "islands" $island_count ">= 1" [expr {$island_count >= 1}]
result "cells per island, fewest and most" "[lindex $sizes 0] / [lindex $sizes end]" "" ""
result "spare cells" [llength $spares] "" ""
result "spare cell area (um2)" [format %.1f $spare_area] "" ""
result "standard-cell area (um2)" [format %.1f $cell_area] "" ""
result "antenna diode area, not counted (um2)" [format %.1f $diode_area] "" ""
result "spare share (% of standard-cell area)" [format %.3f $share] "1 to 3" \
  [expr {$share >= $share_min_pct && $share <= $share_max_pct}]
result "registers" [llength $registers] "" ""
result "farthest register to an island centre (um)" [format %.1f $distance] [format %.0f $distance_limit_um] \
  [expr {$distance <= $distance_limit_um}]
lappend results "  $far_register to island $far_island"
result "layout's spare map agrees with the database" [expr {[llength $map_faults] ? "no" : "yes"}] yes \
  [expr {[llength $map_faults] == 0}]
foreach fault $map_faults {
  lappend results "  $fault"
}

# Nearest spare of each kind
set kinds [dict create]
foreach spare $spares {
  lassign $spare name cell island x y
  dict lappend kinds $cell [list $name $x $y]
}
set kind_lines {}
foreach cell [lsort [dict keys $kinds]] {
  set targets [dict get $kinds $cell]
  lassign [farthest $registers $targets] kind_distance register nearest
  lappend kind_lines [format "%-22s %6d %10.1f  %s to %s" $cell [llength $targets] $kind_distance $register $nearest]
}

# Spare flops by clock: each clock's registers to its nearest spare flop
set flops_by_clock [dict create]
dict for {name line} $database_map {
  set clock [lindex [split $line \t] 3]
  if {$clock ne "-"} {
    foreach one [split $clock ,] {
      dict lappend flops_by_clock $one [list $name {*}[lrange [split $line \t] 4 5]]
    }
  }
}
set domains [dict create]
set unclocked 0
foreach register $registers {
  set inst [[block] findInst [lindex $register 0]]
  set clocks_of_register {}
  foreach iterm [$inst getITerms] {
    set term [$iterm getMTerm]
    if {[$term getSigType] eq "CLOCK"} {
      foreach clock [get_property [get_pins [$inst getName]/[$term getName]] clocks] {
        lappend clocks_of_register [get_name $clock]
      }
    }
  }
  foreach clock [lsort -unique $clocks_of_register] {
    dict lappend domains $clock $register
  }
  if {[llength $clocks_of_register] == 0} {
    incr unclocked
  }
}
set clock_lines {}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock [lsort -unique [concat $clocks [dict keys $flops_by_clock]]] {
  set domain {}
  if {[dict exists $domains $clock]} {
    set domain [dict get $domains $clock]
  }
  if {![dict exists $flops_by_clock $clock]} {
    lappend clock_lines [format "%-10s %9d %6d  no %s spare flops at this level" $clock [llength $domain] 0 $clock]
    continue
  }
  set targets [dict get $flops_by_clock $clock]
  if {[llength $domain] == 0} {
    lappend clock_lines [format "%-10s %9d %6d  no registers on %s" $clock 0 [llength $targets] $clock]
    continue
  }
  lassign [farthest $domain $targets] clock_distance register nearest
  lappend clock_lines [format "%-10s %9d %6d %10.1f  %s to %s" $clock [llength $domain] [llength $targets] \
    $clock_distance $register $nearest]
}
if {"axi_clk" ni [concat $clocks [dict keys $flops_by_clock]]} {
  lappend clock_lines "axi_clk is no clock of the $level, so it has no axi_clk spare flops"
}
lappend clock_lines "registers on no clock: $unclocked"

# Report
set report [open [input REPORT] w]
puts $report "Spare cells of the $level, from $layout"
puts $report "Standard-cell area without fill, decap and antenna diode cells, SRAMs and slices;\
  registers are the sequential cells that are not spares"
puts $report ""
puts $report [format "%-46s %12s %10s  %s" figure value limit result]
puts $report [join $results \n]
puts $report ""
puts $report "Farthest register from a spare of each kind"
puts $report [format "%-22s %6s %10s  %s" cell spares "(um)" "register to nearest spare"]
puts $report [join $kind_lines \n]
puts $report ""
puts $report "Farthest register from a spare flop of its own clock"
puts $report [format "%-10s %9s %6s %10s  %s" clock registers flops "(um)" "register to nearest spare flop"]
puts $report [join $clock_lines \n]
puts $report ""
close $report

set verdict [expr {$misses ? "FAIL" : "pass"}]
puts [format "spare report %s: %s, %d islands, share %.2f %%, farthest register %.1f um from island %s, %d of 4 checks missed" \
  $level $verdict $island_count $share $distance $far_island $misses]
foreach fault $map_faults {
  puts "spare report $level: $fault"
}
if {$misses > 0} {
  exit 1
}
