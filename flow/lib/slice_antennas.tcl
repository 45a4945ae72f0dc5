# Antenna diodes where the top's nets meet its hardened blocks

# The router sees a hardened block only through its abstract, and the kit's
# stricter antenna deck counts a diffusion only from the layer at which it
# joins a gate's net. A diode therefore goes on the free site nearest to
# each block input pin, and to each gate that a block output drives, so that
# the router joins it on the lowest metals. Blocks are the instances whose
# master is a block, and every position comes from the rows and the placed
# cells, so the procedure holds for any floorplan.
#
# A diode does not help against the kit's cap on the metal of a whole net,
# 20,000 times its gate area even with a diode (rule Ant.e), which the
# router's own rules exceed beside a large diffusion. A block input whose
# driver is so far off that the widest layer could carry the net over
# ratio_limit gets a buffer beside its pin, and the long net then ends on
# that buffer's larger gate, with a diode of its own.
proc place_slice_antennas {antenna_cell buffer_cells ratio_limit} {
  lassign $antenna_cell master_name pin_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || [$master findMTerm $pin_name] eq "NULL"} {
    error "antenna cell $master_name with pin $pin_name is not in the library"
  }

  set sites [free_row_sites]
  set width [$master getWidth]
  set height [$master getHeight]

  # Far block inputs
  set widest 0.0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      set widest [expr {max($widest, [microns [$layer getWidth]])}]
    }
  }
  set targets {}
  set buffered 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tied_net $net]} {
        continue
      }
      set gate [gate_area [$iterm getMTerm]]
      set reach [driver_distance $net $iterm]
      if {$gate > 0 && $reach * $widest / $gate > $ratio_limit} {
        set buffer [buffer_block_input sites $iterm $buffer_cells [expr {$reach * $widest / $ratio_limit}]]
        lappend targets [input_iterm $buffer]
        incr buffered
      }
    }
  }

  # Block inputs and the gates that blocks drive
  set block_inputs 0
  set tied_inputs 0
  set driven_gates 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {[tied_net $net]} {
          incr tied_inputs
          continue
        }
        lappend targets $iterm
        incr block_inputs
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_master [[$load getInst] getMaster]
          if {![$load isInputSignal] || [$load_master isBlock] || [$load_master getType] eq "CORE_ANTENNACELL"} {
            continue
          }
          lappend targets $load
          incr driven_gates
        }
      }
    }
  }

  set count 0
  set total_distance 0
  set worst_distance 0
  set placed {}
  foreach target $targets {
    if {[dict exists $placed [$target getId]]} {
      continue
    }
    dict set placed [$target getId] 1
    set net [$target getNet]
    lassign [nearest_free_site sites [box_centre [$target getBBox]] $width $height] x y orient distance

    set name "slice_antenna_$count"
    set diode [odb::dbInst_create [block] $master $name]
    if {$diode eq "NULL"} {
      error "cannot create antenna cell $name"
    }
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED

    # Nets that the flow holds dont_touch refuse a new pin, so the mark is
    # lifted for the connection only.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm $pin_name] connect $net
    $net setDoNotTouch $held

    incr count
    set total_distance [expr {$total_distance + $distance}]
    set worst_distance [expr {max($worst_distance, $distance)}]
  }
  if {$count == 0} {
    error "no block pins found for antenna cells"
  }
  puts [format "antenna: %d diodes, at %d block inputs, %d gates driven by blocks and %d buffers of far inputs" \
    $count $block_inputs $driven_gates $buffered]
  puts [format "antenna: %d tied block inputs left to their tie cells" $tied_inputs]
  puts [format "antenna: distance from pin to diode %.2f um mean, %.2f um worst" \
    [expr {[microns $total_distance] / $count}] [microns $worst_distance]]

  global_connect
  detailed_placement
  check_placement -verbose
  return $count
}

proc gate_area {mterm} {
  set area 0.0
  if {[$mterm hasDefaultAntennaModel]} {
    foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
      set area [expr {$area + [lindex $entry 0]}]
    }
  }
  return $area
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

# Manhattan distance in microns from a net's driver, a cell or a port, to
# one of its pins
proc driver_distance {net iterm} {
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getBBox]
    }
  }
  foreach port [$net getBTerms] {
    set driver [$port getBBox]
  }
  if {$driver eq "NULL"} {
    return 0.0
  }
  lassign [box_centre $driver] x0 y0
  lassign [box_centre [$iterm getBBox]] x1 y1
  return [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# The smallest buffer whose input gate is at least least_gate, on the free
# site nearest the pin. It is held dont_touch, since repair must not size
# it down.
proc buffer_block_input {sites_name iterm buffer_cells least_gate} {
  upvar 1 $sites_name sites
  set cell ""
  foreach name $buffer_cells {
    set master [[ord::get_db] findMaster $name]
    if {[gate_area [input_mterm $master]] >= $least_gate} {
      set cell $name
      break
    }
  }
  if {$cell eq ""} {
    error "no buffer has an input gate of $least_gate um2 for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  lassign [nearest_free_site sites [box_centre [$iterm getBBox]] [$master getWidth] [$master getHeight]] x y orient
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set pin [string cat [[$iterm getInst] getName] / [string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
    -location [list [microns $x] [microns $y]] -buffer_name slice_input -net_name slice_input]
  $net setDoNotTouch $held

  set inst [[block] findInst [get_full_name $buffer]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

proc input_mterm {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return $mterm
    }
  }
  error "[$master getName] has no input"
}

# A tie cell's own diffusion protects the pins it drives, and timing repair
# gives each tied pin a tie cell of its own, which would leave a diode on
# the old net with no gate.
proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        return 0
      }
    }
    return 1
  }
  return 0
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free stretches of every row, as sorted, merged lists of taken intervals
# per row height. The gaps between a row's segments count as taken.
proc free_row_sites {} {
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] [$box dy]]
  }
  if {[dict size $rows] == 0} {
    error "the block has no rows"
  }

  set taken {}
  set sites {}
  dict for {y segments} $rows {
    set segments [lsort -integer -index 0 $segments]
    set intervals {}
    set previous_end -1000000000
    foreach segment $segments {
      lassign $segment x0 x1 orient spacing row_height
      lappend intervals [list $previous_end $x0]
      set previous_end $x1
    }
    lappend intervals [list $previous_end 1000000000]
    dict set taken $y $intervals
    dict set sites $y [list $orient $spacing $row_height]
  }

  # Placed cells, blocks with their halos and hard placement blockages
  set boxes {}
  foreach inst [[block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo NULL
    if {[[$inst getMaster] isBlock]} {
      set halo [$inst getHalo]
    }
    if {$halo ne "NULL"} {
      lassign $bounds x0 y0 x1 y1
      set bounds [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
        [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
    }
    lappend boxes $bounds
  }
  foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set ys [lsort -integer [dict keys $rows]]
  foreach bounds $boxes {
    lassign $bounds x0 y0 x1 y1
    set index [expr {max([lsearch -bisect -integer $ys $y0], 0)}]
    for {} {$index < [llength $ys]} {incr index} {
      set y [lindex $ys $index]
      if {$y >= $y1} {
        break
      }
      if {$y + [lindex [dict get $sites $y] 2] > $y0} {
        dict lappend taken $y [list $x0 $x1]
      }
    }
  }

  set free {}
  dict for {y intervals} $taken {
    set starts {}
    set ends {}
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval start end
      if {[llength $ends] > 0 && $start <= [lindex $ends end]} {
        lset ends end [expr {max([lindex $ends end], $end)}]
      } else {
        lappend starts $start
        lappend ends $end
      }
    }
    dict set free $y [concat [dict get $sites $y] [list $starts $ends]]
  }
  return $free
}

# Nearest free site to a point for a cell of the given size, by the
# distance from the point to the cell's centre. The site is taken in the
# caller's table.
proc nearest_free_site {sites_name point width height} {
  upvar 1 $sites_name sites
  lassign $point px py
  set best {}
  set best_distance inf
  set rows [lsort -real -index 1 [lmap y [dict keys $sites] {
    list $y [expr {abs($y + $height / 2.0 - $py)}]
  }]]
  foreach row $rows {
    lassign $row y dy
    if {$dy >= $best_distance} {
      break
    }
    lassign [dict get $sites $y] orient spacing row_height starts ends
    if {$row_height != $height} {
      continue
    }
    set here [lsearch -bisect -integer $starts $px]
    if {$here < 0} {
      set here 0
    }
    # Gaps to the right of the interval at or left of the point, then to
    # its left, each side until the gaps lie farther off than the best
    foreach step {1 -1} {
      set index [expr {$step == 1 ? $here : $here - 1}]
      while {$index >= 0 && $index < [llength $starts] - 1} {
        set gap_start [lindex $ends $index]
        set gap_end [lindex $starts [expr {$index + 1}]]
        set reach [expr {$step == 1 ? $gap_start - $px : $px - $gap_end}]
        if {$reach + $dy >= $best_distance} {
          break
        }
        set room [expr {($gap_end - $gap_start - $width) / $spacing}]
        if {$room >= 0} {
          set steps [expr {round(($px - $width / 2.0 - $gap_start) / double($spacing))}]
          set steps [expr {min(max($steps, 0), $room)}]
          set x [expr {$gap_start + $steps * $spacing}]
          set distance [expr {abs($x + $width / 2.0 - $px) + $dy}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $x $y $orient $index]
          }
        }
        incr index $step
      }
    }
  }
  if {$best eq {}} {
    error "no free site for an antenna cell near ([microns $px], [microns $py])"
  }

  lassign $best x y orient index
  set row [dict get $sites $y]
  lset row 3 [linsert [lindex $row 3] [expr {$index + 1}] $x]
  lset row 4 [linsert [lindex $row 4] [expr {$index + 1}] [expr {$x + $width}]]
  dict set sites $y $row
  return [list $x $y $orient [expr {round($best_distance)}]]
}
