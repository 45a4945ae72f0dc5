# Top outline, slice array, rows, tracks and unit regions

# Units by region, with each flop counted as its scan flop. A pattern that
# names no instance stops the stage, since its unit would then stand
# wherever the placer puts it.
set region_of {}
set pattern_hits {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  foreach {region patterns} $unit_regions {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set region_of $inst $region
        dict incr pattern_hits $pattern
      }
    }
  }
  foreach {region names pin_patterns patterns} $channel_regions {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set region_of $inst $region
        dict incr pattern_hits $pattern
      }
    }
  }
}
foreach {region patterns} $unit_regions {
  foreach pattern $patterns {
    if {![dict exists $pattern_hits $pattern]} {
      error "region $region: pattern $pattern names no instance"
    }
  }
}
foreach {region names pin_patterns patterns} $channel_regions {
  foreach pattern $patterns {
    if {![dict exists $pattern_hits $pattern]} {
      error "region $region: pattern $pattern names no instance"
    }
  }
}

set region_area {}
foreach {region patterns} $unit_regions {
  dict set region_area $region 0.0
}
foreach {region names pin_patterns patterns} $channel_regions {
  dict set region_area $region 0.0
}
dict for {inst region} $region_of {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict set region_area $region [expr {[dict get $region_area $region] + $area}]
}
dict for {region area} $region_area {
  puts [format "floorplan: %-14s %8.0f um2" $region $area]
}

# Slice array
set slices [instances_of_master $slice_master]
if {[llength $slices] != 4} {
  error "expected four slices, found [llength $slices]"
}
set slice_cell [[ord::get_db] findMaster $slice_master]
set slice_width [microns [$slice_cell getWidth]]
set slice_height [microns [$slice_cell getHeight]]
set array_width [expr {2 * $slice_width + $vertical_channel}]
set array_height [expr {2 * $slice_height + $horizontal_channel}]

# Margins
# Each margin holds its units at the margin utilization along its share of
# the array's edge, with the area that routing adds to them.
proc margin_depth {margin area length step} {
  set area [expr {$area * [dict get $::margin_growth $margin]}]
  set depth [expr {$area / ($::margin_utilization * [dict get $::margin_span $margin] * $length)}]
  set depth [expr {max($depth, $::margin_least)}]
  return [expr {ceil($depth / $step - 1e-9) * $step}]
}
set margin_south [margin_depth south [expr {[dict get $region_area south] + [dict get $region_area hits]}] \
  $array_width $row_height]
set margin_north [margin_depth north [dict get $region_area north] $array_width $row_height]
set margin_west [margin_depth west [dict get $region_area west] $array_height $site_width]

# The east margin's depth comes from the lane's tracks: the vertical tracks
# per micron that global routing leaves on each layer, less the two supply
# straps that stand in the margin.
set lane_tracks_per_um 0.0
foreach {layer pitches} $track_pitches {
  set record [[ord::get_db_tech] findLayer $layer]
  if {[$record getDirection] ne "VERTICAL"} {
    continue
  }
  set adjustment [dict get $layer_adjustments $layer]
  set lane_tracks_per_um [expr {$lane_tracks_per_um + (1.0 - $adjustment) / [lindex $pitches 0]}]
}
set lane_depth [expr {$lane_chains * (1.0 + $lane_spare) / $lane_tracks_per_um + 2 * $strap_width_side}]
set margin_east [expr {ceil(max($lane_depth, $margin_least) / $site_width - 1e-9) * $site_width}]
puts [format "floorplan: lane %d chains at %.3f tracks per um, %.2f um" $lane_chains $lane_tracks_per_um $lane_depth]

# Square die
# The side is set by the longer direction, and the other direction's two
# margins share what is left: the shallower one grows first, then both
# alike, so that the array's centre lies as near the die's centre as whole
# rows or sites allow.
proc share_margins {first second total step} {
  set spare [expr {round(($total - $first - $second) / $step)}]
  set first_steps [expr {round($first / $step)}]
  set second_steps [expr {round($second / $step)}]
  while {$spare > 0} {
    if {$first_steps <= $second_steps} {
      incr first_steps
    } else {
      incr second_steps
    }
    incr spare -1
  }
  return [list [expr {$first_steps * $step}] [expr {$second_steps * $step}]]
}
set core_width [expr {$margin_west + $array_width + $margin_east}]
set core_height [expr {$margin_south + $array_height + $margin_north}]
set die_side [expr {max($core_width + 2 * $core_margin_x, $core_height + 2 * $core_margin_y)}]
set die_side [expr {ceil($die_side / $site_width - 1e-9) * $site_width}]
set die_side [expr {max($die_side, $die_least)}]
set height_left [expr {floor(($die_side - 2 * $core_margin_y - $array_height) / $row_height + 1e-9) * $row_height}]
set width_left [expr {floor(($die_side - 2 * $core_margin_x - $array_width) / $site_width + 1e-9) * $site_width}]
lassign [share_margins $margin_south $margin_north $height_left $row_height] margin_south margin_north
lassign [share_margins $margin_west $margin_east $width_left $site_width] margin_west margin_east
set core_width [expr {$margin_west + $array_width + $margin_east}]
set core_height [expr {$margin_south + $array_height + $margin_north}]
if {[llength $die_size] == 2} {
  lassign $die_size die_width die_height
} else {
  set die_width $die_side
  set die_height $die_side
}
puts [format "floorplan: margins south %.2f north %.2f west %.2f east %.2f um" \
  $margin_south $margin_north $margin_west $margin_east]
puts [format "floorplan: slices %.2f x %.2f um, die %.2f x %.2f um" \
  $slice_width $slice_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

foreach {layer pitches} $track_pitches {
  lassign $pitches x_pitch y_pitch
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch \
    -x_offset [expr {$x_pitch / 2}] -y_offset [expr {$y_pitch / 2}]
}

apply_block_settings

# Slices
# Slice s is instance u_slice<s>. The copies are mirrored so that each one's
# channel edges face the centre: 0 south-west R0, 1 south-east MY,
# 2 north-east R180, 3 north-west MX.
set array_x [expr {$core_margin_x + $margin_west}]
set array_y [expr {$core_margin_y + $margin_south}]
set east_x [expr {$array_x + $slice_width + $vertical_channel}]
set north_y [expr {$array_y + $slice_height + $horizontal_channel}]
set slice_places [list \
  u_slice0 $array_x $array_y R0 \
  u_slice1 $east_x $array_y MY \
  u_slice2 $east_x $north_y R180 \
  u_slice3 $array_x $north_y MX]
foreach {name x y orientation} $slice_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.2f, %.2f)" $name [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
cut_rows -halo_width_x $slice_halo -halo_width_y $slice_halo

# Margin and centre regions
# Regions are inclusive: a unit's cells stay inside, and repair buffers may
# still go anywhere.
set centre_x [expr {$array_x + $slice_width + $vertical_channel / 2}]
set centre_y [expr {$array_y + $slice_height + $horizontal_channel / 2}]
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set channel_x0 [expr {$centre_x - $vertical_channel / 2}]
set channel_x1 [expr {$centre_x + $vertical_channel / 2}]
set channel_y0 [expr {$centre_y - $horizontal_channel / 2}]
set channel_y1 [expr {$centre_y + $horizontal_channel / 2}]
set array_x1 [expr {$array_x + $array_width}]
set array_y1 [expr {$array_y + $array_height}]
set region_boxes [list \
  south [list [list $core_x0 $core_y0 $core_x1 $array_y]] \
  north [list [list $core_x0 $array_y1 $core_x1 $core_y1]] \
  west [list [list $core_x0 $array_y $array_x $array_y1] \
             [list $array_x [expr {$channel_y0 + $slice_halo}] [expr {$channel_x0 - $west_arm_clearance}] \
                   [expr {$channel_y1 - $slice_halo}]]] \
  centre [list [list $channel_x0 [expr {$centre_y - $centre_length / 2}] \
                     $channel_x1 [expr {$centre_y + $centre_length / 2}]]]]

# The hit inputs and the router's first step hold the east end of the south
# margin, under their pins. The channel's south mouth is then left to the
# south slices' segments.
set hits_length [expr {[dict get $region_area hits] / ($hits_utilization * ($array_y - $core_y0))}]
dict set region_boxes hits [list [list [expr {$core_x1 - $hits_length}] $core_y0 $core_x1 $array_y]]

# Channel regions
# Each spans the vertical channel over the height of its slice pins, and
# far enough beyond them to hold its cells at the margin utilization. Its
# members are the instances of its patterns and the top's drivers of those
# pins, with the flops behind a driver that is a gate.
foreach {region names pin_patterns patterns} $channel_regions {
  set low 1e9
  set high -1e9
  set drivers {}
  foreach name $names {
    foreach iterm [[[block] findInst $name] getITerms] {
      set matched 0
      foreach pattern $pin_patterns {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
          set matched 1
        }
      }
      if {!$matched || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set low [expr {min($low, [microns [$box yMin]])}]
      set high [expr {max($high, [microns [$box yMax]])}]
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
          lappend drivers [$driver getInst]
        }
      }
    }
  }
  set members {}
  foreach inst [[block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
      }
    }
  }
  foreach driver $drivers {
    lappend members $driver
    if {[[$driver getMaster] isSequential]} {
      continue
    }
    foreach input [$driver getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach source [[$input getNet] getITerms] {
        if {[$source isOutputSignal] && [[[$source getInst] getMaster] isSequential]} {
          lappend members [$source getInst]
        }
      }
    }
  }
  set area 0.0
  foreach inst [lsort -unique $members] {
    dict set region_of $inst $region
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  # A region grows away from the nearer end of the channel, so that no cell
  # stands in the channel's mouth, where the slices' buses leave it.
  set reach [expr {$area / ($margin_utilization * $vertical_channel)}]
  if {$low < $centre_y} {
    set box [list $channel_x0 $low $channel_x1 [expr {$high + $reach}]]
  } else {
    set box [list $channel_x0 [expr {$low - $reach}] $channel_x1 $high]
  }
  dict set region_boxes $region [list $box]
  puts [format "floorplan: %-14s %8.0f um2 beside pins at %.1f to %.1f um" $region $area $low $high]
}

# The crossing-number log stands at the west end of the south margin, where
# there is room and few wires, as near the crossing pins as that allows.
# Left free, the placer spread it along the channels and the west margin,
# which are full, and its adders then drove weak cells over long wires. Its
# copies for the slices keep their channel regions. This region counts in
# no margin's size.
dict set region_boxes log [list [list [expr {$core_x0 + $log_inset}] $core_y0 \
                                      [expr {$core_x0 + $log_inset + $log_length}] $array_y]]
foreach inst [[block] getInsts] {
  foreach pattern $log_cells {
    if {[string match $pattern [$inst getName]] && ![dict exists $region_of $inst]} {
      dict set region_of $inst log
    }
  }
}

# Units that join their region after the margins are sized
set late_hits {}
foreach inst [[block] getInsts] {
  foreach {region patterns} $unsized_regions {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && ![dict exists $region_of $inst]} {
        dict set region_of $inst $region
        dict incr late_hits $pattern
      }
    }
  }
}
foreach {region patterns} $unsized_regions {
  foreach pattern $patterns {
    if {![dict exists $late_hits $pattern]} {
      error "region $region: pattern $pattern names no instance"
    }
  }
}

set groups {}
dict for {region boxes} $region_boxes {
  set record [odb::dbRegion_create [block] $region]
  $record setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $record [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  dict set groups $region [odb::dbGroup_create $record $region]
}
set members {}
dict for {inst region} $region_of {
  if {[dict exists $groups $region]} {
    [dict get $groups $region] addInst $inst
    dict incr members $region
  }
}
dict for {region count} $members {
  puts [format "floorplan: region %-14s %5d cells" $region $count]
}

# Each tied pin gets its own tie cell, next to the slice strap it serves.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
