# Spare-cell islands
#
# An island is a block of spare cells in a few neighbouring rows, placed
# FIRM before global placement, so that placement flows round it. Its
# instances are named spare_ISLAND_N. Gate inputs hang on the island's own
# tie cells, at most eight pins on each (the library's fanout limit), and
# gate outputs stay open. Spare flops take their clock from the clock net
# that the caller names, scan_en on SCE, the reset tied inactive and D tied
# low; SCD stays open for the scan stitch, which takes them into the chains.

set spare_fanout 8

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no spare master $name"
  }
  return $master
}

# Rows of the core by their lower edge, and the boxes that islands keep
# out of: placement blockages, fixed instances and the islands placed so far.
# Cells that global placement has placed are not in the way, since the
# legalizer moves them off an island.
proc collect_island_obstacles {} {
  set rows {}
  foreach row [[block] getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
  }
  set ::spare_rows_by_y [lsort -integer -index 0 $rows]
  set ::spare_obstacles {}
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
      set box [$inst getBBox]
      lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc box_is_blocked {x_min y_min x_max y_max} {
  foreach box $::spare_obstacles {
    lassign $box left bottom right top
    if {$left < $x_max && $right > $x_min && $bottom < $y_max && $top > $y_min} {
      return 1
    }
  }
  return 0
}

# Cells of one island in placing order: the flops first, since they are the
# widest, then the gates, then the tie cells
proc island_cells {mix} {
  set cells {}
  foreach {master count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $master
    }
  }
  return $cells
}

# Packs the cells into rows of at most width_um, and returns the rows
proc pack_island {cells width_um} {
  set rows {}
  set row {}
  set used 0.0
  foreach cell $cells {
    set width [microns [[spare_master $cell] getWidth]]
    if {$used + $width > $width_um && [llength $row] > 0} {
      lappend rows $row
      set row {}
      set used 0.0
    }
    lappend row $cell
    set used [expr {$used + $width}]
  }
  if {[llength $row] > 0} {
    lappend rows $row
  }
  return $rows
}

# Rows and left edge for an island of width_um and row_count rows round
# (x, y) in um, or an empty list where rows are missing or blocked there
proc island_place {x y width_um row_count} {
  set site [[[lindex [[block] getRows] 0] getSite] getWidth]
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set width [expr {int(ceil([dbu $width_um] / double($site))) * $site}]
  set first_y [expr {[dbu $y] - $row_count * $row_height / 2}]
  set x_start [expr {[dbu $x] - $width / 2}]
  set chosen {}
  set first {}
  foreach entry $::spare_rows_by_y {
    lassign $entry row_y row
    if {$row_y + $row_height / 2 < $first_y || [llength $chosen] == $row_count} {
      continue
    }
    set box [$row getBBox]
    if {$first eq ""} {
      set first $row_y
      set x_start [expr {[$box xMin] + (($x_start - [$box xMin]) / $site) * $site}]
    }
    if {$row_y != $first + [llength $chosen] * $row_height} {
      continue
    }
    if {[$box xMin] <= $x_start && [$box xMax] >= $x_start + $width} {
      lappend chosen $entry
    }
  }
  if {[llength $chosen] < $row_count} {
    return {}
  }
  set y_max [expr {[lindex $chosen end 0] + $row_height}]
  if {[box_is_blocked $x_start [lindex $chosen 0 0] [expr {$x_start + $width}] $y_max]} {
    return {}
  }
  return [list $x_start $chosen $width]
}

# The free place nearest (x, y), within max_shift um in x and in y
proc nearest_island_place {x y width_um row_count max_shift} {
  set offsets {}
  set step 4.0
  set steps [expr {int($max_shift / $step)}]
  for {set i -$steps} {$i <= $steps} {incr i} {
    for {set j -$steps} {$j <= $steps} {incr j} {
      lappend offsets [list [expr {abs($i) + abs($j)}] [expr {$i * $step}] [expr {$j * $step}]]
    }
  }
  foreach offset [lsort -integer -index 0 $offsets] {
    lassign $offset distance dx dy
    set place [island_place [expr {$x + $dx}] [expr {$y + $dy}] $width_um $row_count]
    if {[llength $place] > 0} {
      return $place
    }
  }
  return {}
}

# Places one island at the free place nearest (x, y) in um, or returns 0
# where there is none within max_shift. flops is a list of clock nets, one
# per spare flop.
proc place_island {island x y mix flop_master flops scan_enable_net tie_low tie_high row_count {max_shift 0}} {
  set cells [island_cells $mix]
  set flop_cells [lrepeat [llength $flops] $flop_master]

  # Tie cells, counted at eight pins each
  set low_pins [llength $flops]
  foreach cell $cells {
    foreach term [[spare_master $cell] getMTerms] {
      if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
        incr low_pins
      }
    }
  }
  set high_pins [llength $flops]
  set low_ties [expr {($low_pins + $::spare_fanout - 1) / $::spare_fanout}]
  set high_ties [expr {($high_pins + $::spare_fanout - 1) / $::spare_fanout}]
  set tie_cells [concat [lrepeat $low_ties [lindex $tie_low 0]] [lrepeat $high_ties [lindex $tie_high 0]]]

  set width 0.0
  foreach cell [concat $flop_cells $cells $tie_cells] {
    set width [expr {$width + [microns [[spare_master $cell] getWidth]]}]
  }
  set site_width [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]
  set row_width [expr {(ceil($width / $row_count / $site_width) + 2) * $site_width}]
  set packed [pack_island [concat $flop_cells $cells $tie_cells] $row_width]
  set row_width [expr {$row_width + 4 * $site_width}]

  set place [nearest_island_place $x $y $row_width [llength $packed] $max_shift]
  if {[llength $place] == 0} {
    return 0
  }
  lassign $place x_start chosen width
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  lappend ::spare_obstacles [list $x_start [lindex $chosen 0 0] [expr {$x_start + $width}] \
    [expr {[lindex $chosen end 0] + $row_height}]]

  # Instances, row by row
  set number 0
  set placed {}
  foreach cells_of_row $packed entry $chosen {
    set row [lindex $entry 1]
    set cursor [expr {$x_start + 2 * [dbu $site_width]}]
    foreach cell $cells_of_row {
      set master [spare_master $cell]
      set inst [odb::dbInst_create [block] $master "spare_${island}_$number"]
      incr number
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor [lindex $entry 0]
      $inst setPlacementStatus FIRM
      lappend placed $inst
      set cursor [expr {$cursor + [$master getWidth]}]
    }
  }

  # Ties
  set low_nets {}
  set high_nets {}
  foreach inst $placed {
    set cell [[$inst getMaster] getName]
    if {$cell eq [lindex $tie_low 0]} {
      set net [odb::dbNet_create [block] "[$inst getName]_low"]
      [$inst findITerm [lindex $tie_low 1]] connect $net
      lappend low_nets $net
    } elseif {$cell eq [lindex $tie_high 0]} {
      set net [odb::dbNet_create [block] "[$inst getName]_high"]
      [$inst findITerm [lindex $tie_high 1]] connect $net
      lappend high_nets $net
    }
  }
  set low_loads 0
  set high_loads 0
  set flop_index 0
  foreach inst $placed {
    set cell [[$inst getMaster] getName]
    if {$cell in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
      $inst setDoNotTouch 1
      continue
    }
    if {$cell eq $flop_master} {
      [$inst findITerm CLK] connect [lindex $flops $flop_index]
      incr flop_index
      [$inst findITerm SCE] connect $scan_enable_net
      [$inst findITerm RESET_B] connect [lindex $high_nets [expr {$high_loads / $::spare_fanout}]]
      incr high_loads
      [$inst findITerm D] connect [lindex $low_nets [expr {$low_loads / $::spare_fanout}]]
      incr low_loads
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        $iterm connect [lindex $low_nets [expr {$low_loads / $::spare_fanout}]]
        incr low_loads
      }
    }
    $inst setDoNotTouch 1
  }
  foreach net [concat $low_nets $high_nets] {
    $net setDoNotTouch 1
  }
  return [llength $placed]
}

# Islands evenly along a horizontal strip, at height y
proc place_island_strip {prefix x_min x_max y count mix flop_master flops scan_enable_net tie_low tie_high row_count} {
  set pitch [expr {($x_max - $x_min) / $count}]
  set cells 0
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$x_min + ($index + 0.5) * $pitch}]
    set placed [place_island $prefix$index $x $y $mix $flop_master $flops $scan_enable_net $tie_low $tie_high $row_count 20.0]
    if {$placed == 0} {
      error [format "spares: island %s%d at (%.1f, %.1f) is blocked" $prefix $index $x $y]
    }
    incr cells $placed
  }
  puts "spares: $count islands along the strip $prefix, $cells cells"
}

# Islands on a grid over the core, each at the free place nearest the
# centre of its grid cell, within half a pitch
proc place_island_grid {columns rows mix flop_master flop_count clock_net scan_enable_net tie_low tie_high row_count} {
  set core [[block] getCoreArea]
  set pitch_x [expr {[microns [$core dx]] / $columns}]
  set pitch_y [expr {[microns [$core dy]] / $rows}]
  set flops [lrepeat $flop_count $clock_net]
  set islands 0
  set cells 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[microns [$core xMin]] + ($column + 0.5) * $pitch_x}]
      set y [expr {[microns [$core yMin]] + ($row + 0.5) * $pitch_y}]
      set name [format "r%dc%d" $row $column]
      set max_shift [expr {min($pitch_x, $pitch_y) / 2.0}]
      set placed [place_island $name $x $y $mix $flop_master $flops $scan_enable_net $tie_low $tie_high $row_count $max_shift]
      if {$placed == 0} {
        puts [format "spares: island %s at (%.1f, %.1f) blocked, left out" $name $x $y]
        continue
      }
      incr islands
      incr cells $placed
    }
  }
  puts "spares: $islands islands, $cells cells"
  return $islands
}

# Spare map: instance, cell, island, clock and cell centre in um
# A flop's clock is the one that the constraints bring to its clock pin.
proc write_spare_map {file} {
  set channel [open $file w]
  puts $channel "instance\tcell\tisland\tclock\tx\ty"
  set count 0
  foreach inst [lsort -command compare_instance_names [[block] getInsts]] {
    if {![regexp {^spare_(.+)_[0-9]+$} [$inst getName] -> island]} {
      continue
    }
    set clock -
    set clock_term [$inst findITerm CLK]
    if {$clock_term ne "NULL"} {
      set clocks {}
      foreach clock_object [get_property [get_pins [$inst getName]/CLK] clocks] {
        lappend clocks [get_name $clock_object]
      }
      set clock [join [lsort -unique $clocks] ,]
      if {$clock eq ""} {
        error "spare flop [$inst getName] has no clock"
      }
    }
    set box [$inst getBBox]
    puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] $island $clock \
      [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr count
  }
  close $channel
  puts "spares: $count spare cells in $file"
}
