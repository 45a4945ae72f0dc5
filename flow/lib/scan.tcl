# Scan insertion by database edits: flop swap after the floorplan, and
# chains stitched by location after global placement

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# Net on an output pin, made if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# Removes the tie cell behind a net that drives nothing any more
proc remove_unloaded_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match "*tie*" [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# The flop keeps its name and every connection, so that the equivalence
# check pairs it with the RTL register. A master swap is refused between
# cells with different pins, so the instance is made anew.
proc replace_master {inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create [block] $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  if {$placed} {
    $twin setLocation {*}$location
    $twin setPlacementStatus PLACED
  }
  return $twin
}

proc swap_scan_flops {scan_twins scan_enable} {
  set enable_net [port_net $scan_enable]
  set swapped 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} {
      continue
    }
    set twin [replace_master $inst [[ord::get_db] findMaster [dict get $scan_twins $name]]]
    connect_pin $twin SCE $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# Clock gates from synthesis have their test enable tied off
proc join_clock_gate_test_enables {gate_master scan_enable} {
  set enable_net [port_net $scan_enable]
  set joined 0
  foreach gate [instances_of_master $gate_master] {
    set pin [$gate findITerm SCE]
    set old [$pin getNet]
    if {$old ne "NULL" && [$old getName] eq [$enable_net getName]} {
      continue
    }
    connect_pin $gate SCE $enable_net
    remove_unloaded_tie $old
    incr joined
  }
  puts "scan: $joined clock gates got the test enable"
  return $joined
}

# Chain order
# Flops are split into vertical strips of equal count, one a chain. Each
# chain runs south through the west half of its strip and back north
# through the east half, so it starts and ends at the north edge, where
# its scan pins are. Within a half the flops go band by band, alternating
# direction, to keep each hop short.
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc snake {flops direction band} {
  set keyed {}
  foreach flop $flops {
    lassign [center_of $flop] x y
    set row [expr {int(floor($y / $band))}]
    if {$direction eq "south"} {
      set row [expr {-$row}]
    }
    set across [expr {($row % 2 == 0) ? $x : -$x}]
    lappend keyed [list $row $across $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc chain_orders {flops chains band} {
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [center_of $flop] 0] $flop]
  }
  set by_x [lsort -real -index 0 $by_x]
  set count [llength $by_x]
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set west {}
    set east {}
    foreach item [lrange $by_x $first [expr {$middle - 1}]] {
      lappend west [lindex $item 1]
    }
    foreach item [lrange $by_x $middle $last] {
      lappend east [lindex $item 1]
    }
    lappend orders [concat [snake $west south $band] [snake $east north $band]]
  }
  return $orders
}

# Stitches the chains, each ending on a lockup latch on the clock of its
# last flop, so that the next chain segment on another tree branch keeps
# hold in shift.
proc stitch_scan_chains {flop_pattern chains scan_in scan_out lockup_master tie_high band} {
  set flops [instances_of_master $flop_pattern]
  set orders [chain_orders $flops $chains $band]
  set report [open $::env(OUT_DIR)/scan_chains.txt w]
  set lockup_cell [[ord::get_db] findMaster [lindex $lockup_master 0]]
  set tie_cell [[ord::get_db] findMaster [lindex $tie_high 0]]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    set in_name "$scan_in\[$chain\]"
    set out_name "$scan_out\[$chain\]"

    set in_term [[block] findBTerm $in_name]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "scan_in_$chain"]
      $in_term connect $previous
    }
    foreach flop $order {
      connect_pin $flop SCD $previous
      set previous [output_net $flop Q]
    }

    set last [lindex $order end]
    set clock [[$last findITerm CLK] getNet]
    set lockup [odb::dbInst_create [block] $lockup_cell "scan_lockup_$chain"]
    set tie [odb::dbInst_create [block] $tie_cell "scan_lockup_tie_$chain"]
    set tie_net [new_net "scan_lockup_high_$chain"]
    [$tie findITerm [lindex $tie_high 1]] connect $tie_net
    connect_pin $lockup D $previous
    connect_pin $lockup GATE_N $clock
    connect_pin $lockup [lindex $lockup_master 1] $tie_net
    foreach cell [list $lockup $tie] {
      $cell setLocation {*}[$last getLocation]
      $cell setPlacementStatus PLACED
    }

    set out_term [[block] findBTerm $out_name]
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      $out_term disconnect
      remove_unloaded_tie $old
    }
    set out_net [new_net "scan_out_$chain"]
    $out_term connect $out_net
    [$lockup findITerm Q] connect $out_net

    puts $report [format "chain %d length %d first %s last %s" $chain [llength $order] \
      [[lindex $order 0] getName] [$last getName]]
  }
  close $report
  puts "scan: [llength $flops] flops stitched into $chains chains"
}
