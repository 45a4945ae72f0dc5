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
set cells {}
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
  lappend cells $inst $area
  if {[regexp $hold_buffer_pattern [lindex [split [$inst getName] /] end]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0.0} {
  error "layout figures: no standard cells in $layout"
}

proc inside {x y box} {
  lassign $box left bottom right top
  return [expr {$x >= $left && $x < $right && $y >= $bottom && $y < $top}]
}

# Overlap of two rectangles, or nothing
proc clip {box frame} {
  lassign $box left bottom right top
  lassign $frame frame_left frame_bottom frame_right frame_top
  set left [expr {max($left, $frame_left)}]
  set bottom [expr {max($bottom, $frame_bottom)}]
  set right [expr {min($right, $frame_right)}]
  set top [expr {min($top, $frame_top)}]
  if {$right <= $left || $top <= $bottom} {
    return {}
  }
  return [list $left $bottom $right $top]
}

# Gaps {low high} between the spans {low high} that cover one axis
proc gaps {spans} {
  set found {}
  set reach {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {$reach ne "" && $low > $reach} {
      lappend found [list $reach $low]
    }
    if {$reach eq "" || $high > $reach} {
      set reach $high
    }
  }
  return $found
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

# The database keeps no halos, so the flow's own settings are read.
set setup [input_file SETUP]
namespace eval settings {
  proc block {} {}
  source $::setup
}

if {$level eq "slice"} {
  # Utilization over the core less the SRAMs and their halos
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

  # Margins and channels
  # The array is the bounding box of the slices in the top's database, and
  # each channel is the gap between their columns or their rows. South and
  # north run the core's full width, west and east the array's height. The
  # vertical channel runs the array's height and takes the crossing, so the
  # horizontal channel is its two arms.
  set slice_boxes {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq [input SLICE]} {
      set box [$macro getBBox]
      lappend slice_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set column_gaps [gaps [lmap box $slice_boxes {list [lindex $box 0] [lindex $box 2]}]]
  set row_gaps [gaps [lmap box $slice_boxes {list [lindex $box 1] [lindex $box 3]}]]
  if {[llength $column_gaps] != 1 || [llength $row_gaps] != 1} {
    error "layout figures: the slices stand in [expr {[llength $column_gaps] + 1}] columns and\
      [expr {[llength $row_gaps] + 1}] rows, not two of each"
  }
  lassign [lindex $column_gaps 0] channel_x0 channel_x1
  lassign [lindex $row_gaps 0] channel_y0 channel_y1
  set array_x0 [tcl::mathfunc::min {*}[lmap box $slice_boxes {lindex $box 0}]]
  set array_y0 [tcl::mathfunc::min {*}[lmap box $slice_boxes {lindex $box 1}]]
  set array_x1 [tcl::mathfunc::max {*}[lmap box $slice_boxes {lindex $box 2}]]
  set array_y1 [tcl::mathfunc::max {*}[lmap box $slice_boxes {lindex $box 3}]]
  set quadrants [expr {($array_x1 - $array_x0 - $channel_x1 + $channel_x0) \
    * ($array_y1 - $array_y0 - $channel_y1 + $channel_y0)}]
  set covered [union_area $slice_boxes]
  if {abs($covered - $quadrants) > 0.01} {
    error [format "layout figures: the slices cover %.0f um2 of the array outside the channels, not %.0f um2" \
      $covered $quadrants]
  }

  set core [$block getCoreArea]
  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  set core_x1 [um [$core xMax]]
  set core_y1 [um [$core yMax]]
  set parts [list \
    south "south margin" depth [expr {$array_y0 - $core_y0}] [list [list $core_x0 $core_y0 $core_x1 $array_y0]] \
    north "north margin" depth [expr {$core_y1 - $array_y1}] [list [list $core_x0 $array_y1 $core_x1 $core_y1]] \
    west "west margin" depth [expr {$array_x0 - $core_x0}] [list [list $core_x0 $array_y0 $array_x0 $array_y1]] \
    east "east margin" depth [expr {$core_x1 - $array_x1}] [list [list $array_x1 $array_y0 $core_x1 $array_y1]] \
    vertical "vertical channel" width [expr {$channel_x1 - $channel_x0}] \
      [list [list $channel_x0 $array_y0 $channel_x1 $array_y1]] \
    horizontal "horizontal channel" width [expr {$channel_y1 - $channel_y0}] \
      [list [list $array_x0 $channel_y0 $channel_x0 $channel_y1] [list $channel_x1 $channel_y0 $array_x1 $channel_y1]]]
  foreach {part label measure size frames} $parts {
    if {$size <= 0.0} {
      error [format "layout figures: the %s is %.2f um %s" $label $size [expr {$measure eq "depth" ? "deep" : "wide"}]]
    }
  }

  # Room for cells: the rows, less the slices grown by their halo and any
  # placement blockage. Every blockage counts as full, whatever its density.
  set halo $settings::slice_halo
  set keep_outs [lmap box $slice_boxes {
    lassign $box left bottom right top
    list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]
  }]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }]

  # A cell counts where its centre lies.
  set used [dict create]
  dict set used slices 0.0
  foreach {part label measure size frames} $parts {
    dict set used $part 0.0
  }
  set over_slices 0
  set strays {}
  foreach {inst area} $cells {
    set outline [$inst getBBox]
    set x [expr {[um [expr {[$outline xMin] + [$outline xMax]}]] / 2}]
    set y [expr {[um [expr {[$outline yMin] + [$outline yMax]}]] / 2}]
    set place ""
    foreach {part label measure size frames} $parts {
      foreach frame $frames {
        if {[inside $x $y $frame]} {
          set place $part
        }
      }
    }
    foreach box $slice_boxes {
      if {[inside $x $y $box]} {
        set place slices
        incr over_slices
      }
    }
    if {$place eq ""} {
      lappend strays [$inst getName]
      continue
    }
    dict set used $place [expr {[dict get $used $place] + $area}]
  }
  if {[llength $strays] > 0} {
    error "layout figures: [llength $strays] cells stand in no margin, channel or slice, such as\
      [join [lrange $strays 0 4] {, }]"
  }

  # The specification sizes each margin for 50% utilization over 40% of its
  # edge and sets no upper bound. Margins and channels are held to 70%, the
  # placer's usable bound here, which a narrower die must still meet.
  set part_limit 70.0
  foreach {part label measure size frames} $parts {
    set core_part 0.0
    set room_boxes {}
    foreach frame $frames {
      lassign $frame left bottom right top
      set core_part [expr {$core_part + ($right - $left) * ($top - $bottom)}]
      foreach row $rows {
        set piece [clip $row $frame]
        if {$piece ne ""} {
          lappend room_boxes $piece
        }
      }
    }
    set lost {}
    foreach piece $room_boxes {
      foreach keep_out $keep_outs {
        set overlap [clip $piece $keep_out]
        if {$overlap ne ""} {
          lappend lost $overlap
        }
      }
    }
    set room [expr {[union_area $room_boxes] - [union_area $lost]}]
    if {$room <= 0.0} {
      error "layout figures: the $label has no rows left for cells"
    }
    set cells_part [dict get $used $part]
    set utilization [expr {100.0 * $cells_part / $room}]
    set kind [expr {$measure eq "depth" ? "margin" : "channel"}]
    dict set figures "${kind}_${part}_${measure}_um" [format %.2f $size]
    dict set figures "${kind}_${part}_core_area_um2" [format %.1f $core_part]
    dict set figures "${kind}_${part}_area_for_cells_um2" [format %.1f $room]
    dict set figures "${kind}_${part}_cell_area_um2" [format %.1f $cells_part]
    dict set figures "${kind}_${part}_utilization_pct" [format %.2f $utilization]

    result "$label $measure (um)" [format %.2f $size] "" ""
    result "$label core area (um2)" [format %.0f $core_part] "" ""
    result "$label area for cells (um2)" [format %.0f $room] "" ""
    result "$label standard-cell area (um2)" [format %.0f $cells_part] "" ""
    result "$label utilization (%)" [format %.2f $utilization] [format %.1f $part_limit] \
      [expr {$utilization <= $part_limit}]
  }
  dict set figures cells_over_slices $over_slices
  result "cells over the slices" $over_slices "" ""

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
