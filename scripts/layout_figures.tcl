# Layout figures of one level, from its database or DEF

set report_name "layout figures"
source scripts/report_inputs.tcl

set level [input LEVEL]
if {$level ni {slice top}} {
  error "layout figures: LEVEL is $level, not slice or top"
}
set hold_buffer_pattern {^hold[0-9]+$}
set channel_limit 60.0
set hold_share_limit 8.0
set utilization_target 54.0

set layout [input_file LAYOUT]
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef [input_file TECH_LEF]
  read_lef [input_file CELL_LEF]
  foreach lef [input MACRO_LEFS] {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {dbu} {
  return [expr {double($dbu) / $::unit}]
}

# Standard cells and hold buffers
# Fill and decap cells are left out, and so are macros and slices.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master isFiller] || [$master isPad]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "layout figures: [$inst getName] is not placed"
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_buffer_pattern [lindex [split [$inst getName] /] end]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0.0} {
  error "layout figures: no standard cells in $layout"
}

# Area of the union of rectangles {x_low y_low x_high y_high}, by columns
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0.0
  foreach x_low [lrange $xs 0 end-1] x_high [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box left bottom right top
      if {$left <= $x_low && $right >= $x_high} {
        lappend spans [list $bottom $top]
      }
    }
    set covered 0.0
    set reach -inf
    foreach span [lsort -real -index 0 $spans] {
      lassign $span bottom top
      set bottom [expr {max($bottom, $reach)}]
      if {$top > $bottom} {
        set covered [expr {$covered + $top - $bottom}]
        set reach $top
      }
    }
    set area [expr {$area + $covered * ($x_high - $x_low)}]
  }
  return $area
}

set figures [dict create level $level layout $layout \
  standard_cell_area_um2 [format %.1f $cell_area] hold_buffer_area_um2 [format %.1f $hold_area] \
  hold_buffers $hold_count hold_buffer_share_pct [format %.3f [expr {100.0 * $hold_area / $cell_area}]]]
set results {}
set misses 0

proc result {name value limit passed} {
  if {$passed eq ""} {
    set verdict ""
  } elseif {$passed} {
    set verdict pass
  } else {
    set verdict FAIL
    incr ::misses
  }
  lappend ::results [format "%-44s %10s %10s  %s" $name $value $limit $verdict]
}

if {$level eq "slice"} {
  # Utilization over the core less the SRAMs and their halos
  # The database keeps no halos, so the flow's own setting is read.
  namespace eval settings {
    proc block {} {}
    source $::env(SETUP)
  }
  set halo $settings::macro_halo
  set sram_masters [list $settings::hit_buffer_master $settings::table_master]
  foreach macro $macros {
    if {[[$macro getMaster] getName] ni $sram_masters} {
      error "layout figures: [$macro getName] is a [[$macro getMaster] getName], not one of the slice's SRAMs"
    }
  }
  set core [$block getCoreArea]
  set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set keep_outs {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend keep_outs [list \
      [expr {max([um [$box xMin]] - $halo, [lindex $core_box 0])}] \
      [expr {max([um [$box yMin]] - $halo, [lindex $core_box 1])}] \
      [expr {min([um [$box xMax]] + $halo, [lindex $core_box 2])}] \
      [expr {min([um [$box yMax]] + $halo, [lindex $core_box 3])}]]
  }
  if {[llength $keep_outs] == 0} {
    error "layout figures: no SRAM in the slice"
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set die [$block getDieArea]
  dict set figures die_width_um [format %.3f [um [$die dx]]]
  dict set figures die_height_um [format %.3f [um [$die dy]]]
  set blocked [union_area $keep_outs]
  set utilization [expr {100.0 * $cell_area / ($core_area - $blocked)}]
  dict set figures core_area_um2 [format %.1f $core_area]
  dict set figures macro_keep_out_um2 [format %.1f $blocked]
  dict set figures utilization_pct [format %.2f $utilization]

  result "SRAMs" [llength $macros] "" ""
  result "core area (um2)" [format %.0f $core_area] "" ""
  result "SRAMs with ${halo} um halos (um2)" [format %.0f $blocked] "" ""
  result "standard-cell area (um2)" [format %.0f $cell_area] "" ""
  result "utilization (%), target" [format %.2f $utilization] [format %.1f $utilization_target] ""
  result "hold buffers (cells)" $hold_count "" ""
  result "hold buffer share (% of cell area)" [dict get $figures hold_buffer_share_pct] $hold_share_limit \
    [expr {100.0 * $hold_area / $cell_area <= $hold_share_limit}]
} else {
  set slice_figures [dict create]
  set channel [open [input_file SLICE_FIGURES]]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      dict set slice_figures {*}$line
    }
  }
  close $channel
  foreach key {standard_cell_area_um2 hold_buffer_area_um2 hold_buffers die_width_um die_height_um} {
    if {![dict exists $slice_figures $key]} {
      error "layout figures: no $key in [input SLICE_FIGURES]"
    }
  }
  set width [dict get $slice_figures die_width_um]
  set height [dict get $slice_figures die_height_um]

  # Slice outline
  # The top holds the slice as the abstract it was placed with. The merged
  # layout takes the slice's own outline, so the channels are measured with
  # that, and the two must agree.
  set slices {}
  set outline_mismatch {}
  foreach macro $macros {
    set master [$macro getMaster]
    if {[$master getName] ne [input SLICE]} {
      continue
    }
    set box [$macro getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    dict set slices [$macro getName] [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {abs([um [$master getWidth]] - $width) > 0.001 || abs([um [$master getHeight]] - $height) > 0.001} {
      set outline_mismatch [format "%.2f x %.2f um in the top, %.2f x %.2f um in the slice" \
        [um [$master getWidth]] [um [$master getHeight]] $width $height]
    }
  }
  if {[dict size $slices] < 2} {
    error "layout figures: fewer than two instances of [input SLICE] in $layout"
  }
  if {$outline_mismatch eq ""} {
    result "slice outline in the top and in the slice" same same 1
  } else {
    result "slice outline in the top and in the slice" differs same 0
    lappend results "  $outline_mismatch"
  }

  # Channels between facing slice copies
  set names [lsort [dict keys $slices]]
  set channels 0
  foreach first $names {
    foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
      lassign [dict get $slices $first] ax0 ay0 ax1 ay1
      lassign [dict get $slices $second] bx0 by0 bx1 by1
      set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$y_overlap > 0 && $x_overlap <= 0} {
        set gap [expr {-$x_overlap}]
        set kind vertical
      } elseif {$x_overlap > 0 && $y_overlap <= 0} {
        set gap [expr {-$y_overlap}]
        set kind horizontal
      } else {
        continue
      }
      incr channels
      dict set figures "channel_${first}_${second}_um" [format %.2f $gap]
      # Half a database unit absorbs the rounding of the outline in microns
      result "$kind channel $first to $second (um)" [format %.2f $gap] $channel_limit \
        [expr {$gap <= $channel_limit + 0.5 / $unit}]
    }
  }
  if {$channels == 0} {
    error "layout figures: no two slices face each other"
  }

  # Hold buffers of the whole block: each slice copy counts its own
  set copies [dict size $slices]
  set block_cells [expr {$cell_area + $copies * [dict get $slice_figures standard_cell_area_um2]}]
  set block_hold [expr {$hold_area + $copies * [dict get $slice_figures hold_buffer_area_um2]}]
  set block_share [expr {100.0 * $block_hold / $block_cells}]
  dict set figures block_hold_buffer_share_pct [format %.3f $block_share]

  result "hold buffers at the top (cells)" $hold_count "" ""
  result "hold buffer share at the top (%)" [dict get $figures hold_buffer_share_pct] "" ""
  result "hold buffers, top and $copies slices (cells)" \
    [expr {$hold_count + $copies * [dict get $slice_figures hold_buffers]}] "" ""
  result "hold buffer share, top and $copies slices (%)" [format %.3f $block_share] $hold_share_limit \
    [expr {$block_share <= $hold_share_limit}]
}

# Report and figures
set report [open [input REPORT] w]
puts $report "Layout figures of the $level, from $layout"
puts $report [format "%-44s %10s %10s  %s" figure value limit result]
puts $report [join $results \n]
close $report

set channel [open [input FIGURES] w]
dict for {key value} $figures {
  puts $channel "$key $value"
}
close $channel

puts "layout figures $level: [llength $results] figures, $misses limits missed"
if {$misses > 0} {
  exit 1
}
