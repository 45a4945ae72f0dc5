# Unused spares out of a netlist for the equivalence proofs
#
# The RTL has no spares, so the proofs leave out the spares that nothing
# uses and keep every other spare, which an ECO may have taken. The map is
# the one written with the stage's database. A database with spares needs
# its map, and an entry that the database lacks means the map is stale.
# The layout stages never read this file, so it stays out of their sums.

proc is_tie_master {master} {
  set outputs 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$term getIoType] eq "INPUT"} {
      return 0
    }
    incr outputs
  }
  return [expr {$outputs > 0}]
}

proc net_loads {net driver} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      if {![is_tie_master [[$other getInst] getMaster]]} {
        return 0
      }
      incr drivers
    }
  }
  return [expr {$drivers > 0}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Why a spare gate is in use, or nothing
proc gate_use {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([llength [net_loads $net $iterm]] > 0 || [llength [$net getBTerms]] > 0)} {
        return "[pin_name $iterm] drives [$net getName]"
      }
    } elseif {![on_tie $iterm]} {
      return "[pin_name $iterm] is not on a tie cell"
    }
  }
  return ""
}

# Why a spare flop is in use, or nothing. Its Q may feed only the scan
# path: a scan data pin, a lockup latch or a scan output.
proc flop_use {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || ![on_tie $data]} {
    return "D is not on a tie cell"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    foreach load [net_loads $net $iterm] {
      set load_pin [[$load getMTerm] getName]
      set chain_pin [expr {$load_pin eq "SCD" || ($load_pin eq "D" && [string match scan_lockup_* [[$load getInst] getName]])}]
      if {$pin ne "Q" || !$chain_pin} {
        return "$pin drives [pin_name $load]"
      }
    }
    foreach bterm [$net getBTerms] {
      if {$pin ne "Q" || ![string match scan_out* [$bterm getName]]} {
        return "$pin drives the port [$bterm getName]"
      }
    }
  }
  set scan_data [$inst findITerm SCD]
  set output [$inst findITerm Q]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && ($scan_data eq "NULL" || [$scan_data getNet] eq "NULL")} {
    set net [$output getNet]
    if {[llength [net_loads $net $output]] > 0 || [llength [$net getBTerms]] > 0} {
      return "its scan chain cannot be closed round it, SCD is open"
    }
  }
  return ""
}

# Takes a flop out of its scan chain: the loads of Q move to the SCD net.
proc drop_chain_flop {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net ne "NULL"} {
    set chain [[$inst findITerm SCD] getNet]
    foreach load [net_loads $net $output] {
      $load disconnect
      $load connect $chain
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $chain
    }
  }
  drop_instance $inst
}

# An instance out, with the nets on its outputs that nothing else is on.
# Spare gates, ties and their nets are dont_touch, which only this session's
# copy loses.
proc drop_instance {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $net setDoNotTouch 0
    if {[$iterm isOutputSignal]} {
      lappend nets $net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc drop_unused_spares {map_file} {
  if {$map_file eq ""} {
    foreach inst [[block] getInsts] {
      if {[string match spare_* [$inst getName]]} {
        error "spares: [$inst getName] is in the database, but no spare map was given"
      }
    }
    puts "spares: none in the database and no map"
    return
  }

  # Map entries, checked against the database
  set channel [open $map_file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne "instance\tcell\tisland\tclock\tx\ty"} {
    error "spares: $map_file has no spare map header"
  }
  set gates {}
  set flops {}
  set ties {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "spares: $map_file has a malformed line: $line"
    }
    lassign $fields name cell
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      error "spares: $name of $map_file is not in the database, so the map is stale"
    }
    set master [$inst getMaster]
    if {[$master getName] ne $cell} {
      error "spares: $name of $map_file is a $cell, but a [$master getName] in the database, so the map is stale"
    }
    if {[is_tie_master $master]} {
      lappend ties $inst
    } elseif {[$master isSequential]} {
      lappend flops $inst
    } else {
      lappend gates $inst
    }
  }

  # Gates and flops, then the tie cells left without a load
  set kept {}
  set dropped_gates 0
  foreach inst $gates {
    set use [gate_use $inst]
    if {$use ne ""} {
      lappend kept "[$inst getName] ($use)"
      continue
    }
    drop_instance $inst
    incr dropped_gates
  }
  set dropped_flops 0
  foreach inst $flops {
    set use [flop_use $inst]
    if {$use ne ""} {
      lappend kept "[$inst getName] ($use)"
      continue
    }
    drop_chain_flop $inst
    incr dropped_flops
  }
  set dropped_ties 0
  set kept_ties 0
  foreach inst $ties {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr loads [expr {[llength [net_loads $net $iterm]] + [llength [$net getBTerms]]}]
      }
    }
    if {$loads > 0} {
      incr kept_ties
      continue
    }
    drop_instance $inst
    incr dropped_ties
  }

  set dropped [expr {$dropped_gates + $dropped_flops + $dropped_ties}]
  puts [format "spares: %d dropped (%d flops, %d gates, %d tie cells), %d kept (%d flops and gates, %d tie cells), from %s" \
    $dropped $dropped_flops $dropped_gates $dropped_ties [expr {[llength $kept] + $kept_ties}] [llength $kept] $kept_ties $map_file]
  foreach entry $kept {
    puts "spares: kept $entry"
  }
}
