# Shared procedures of the layout flow, for the slice and the top

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Views and design
proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# With LIBS_FAST given, the session holds two corners, slow and fast
proc read_timing_views {} {
  if {[env_or LIBS_FAST ""] eq ""} {
    foreach lib $::env(LIBS) {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib $::env(LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
  }
}

# After the tree, the constraints' port budgets follow the clock arrival.
proc load_design {input} {
  if {[env_or CLOCK_TREE_BUILT 0]} {
    set ::clock_tree_built 1
  }
  if {[file extension $input] eq ".odb"} {
    read_db $input
    read_timing_views
  } else {
    read_views
    read_timing_views
    read_verilog $input
    link_design $::env(BLOCK)
  }
  read_sdc $::env(SDC)
  if {[env_or RCX_RULES ""] ne ""} {
    set_extraction_rules_file $::env(RCX_RULES)
  }
}

proc block {} {
  return [ord::get_db_block]
}

# Unit conversion
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-9) * $step * 1000.0) / 1000.0}]
}

# Object queries
proc instances_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Ports of a pattern, in bit order
proc ordered_ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Bit by bit: a[0] b[0] a[1] b[1] ...
proc interleave {first second} {
  if {[llength $first] != [llength $second]} {
    error "interleaved groups differ in width"
  }
  set names {}
  foreach a $first b $second {
    lappend names $a $b
  }
  return $names
}

# Standard-cell area, with each flop counted as the scan flop that will replace it
proc standard_cell_area {scan_twins} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
      set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Saving and reporting
proc save_stage {stage} {
  set out $::env(OUT_DIR)
  write_db $out/$stage.odb.tmp
  write_def $out/$stage.def
  file rename -force $out/$stage.odb.tmp $out/$stage.odb
}

proc report_stage {stage} {
  set report $::env(OUT_DIR)/$stage.rpt
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set channel [open $report w]
  puts $channel "stage $stage"
  puts $channel [format "cells %d" $cells]
  puts $channel [format "standard_cell_area_um2 %.0f" $cell_area]
  puts $channel [format "macro_area_um2 %.0f" $macro_area]
  puts $channel [format "core_area_um2 %.0f" $core_area]
  close $channel
  report_design_area >> $report
  report_wns -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_worst_slack -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $report
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 >> $report
}

# Stops the stage on an endpoint that no constraint reaches or a register
# that no clock reaches
proc require_constrained {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -no_clock
  set findings [string trim [sta::redirect_string_end]]
  if {$findings ne ""} {
    error "constraints leave gaps: $findings"
  }
}

# Stops the stage on a supply pin of any instance that no net reaches
proc require_supplies {} {
  set open_pins {}
  foreach inst [[block] getInsts] {
    foreach term [[$inst getMaster] getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        continue
      }
      set iterm [$inst findITerm [$term getName]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend open_pins "[$inst getName]/[$term getName]"
      }
    }
  }
  if {[llength $open_pins] > 0} {
    error "[llength $open_pins] supply pins unconnected: [lrange $open_pins 0 4]"
  }
}

# Fill cells out, decaps left in place
# The tool's own removal takes every spacer, decaps too, and a decap put
# back after a detailed route meets the router's Metal1 and breaks M1.b.
proc remove_fill_cells {pattern} {
  set removed 0
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "fill: $removed fill cells removed"
}

# Decaps wherever one fits, then fill cells
# Every gap is first filled widest cell first, with the one- and two-site
# fill cells for what no decap fits. Then one decap in every 1/reserve is
# taken out again, spread evenly along every row, so that antenna diodes
# and ECO buffers find free sites (fill cells) near any place.
proc place_decaps {decap_cells filler_cells reserve} {
  set small [lrange [lsort -command compare_master_widths $filler_cells] 0 1]
  filler_placement [concat $decap_cells $small]
  set decaps {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} {
      lassign [$inst getLocation] x y
      lappend decaps [list $y $x $inst]
    }
  }
  set seen 0.0
  set kept_out 0.0
  set kept 0
  set area 0.0
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $decaps]] {
    set inst [lindex $entry 2]
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set seen [expr {$seen + $width}]
    if {$kept_out < $reserve * $seen} {
      set kept_out [expr {$kept_out + $width}]
      odb::dbInst_destroy $inst
      continue
    }
    incr kept
    set area [expr {$area + $width * [microns [$master getHeight]]}]
  }
  filler_placement $filler_cells
  puts [format "decaps: %d cells, %.0f um2, %.0f um of row left free as reserve" $kept $area $kept_out]
}

proc compare_master_widths {a b} {
  return [expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}]
}
