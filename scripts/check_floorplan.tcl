# Holds a placed slice and its flow settings to the floorplan and scan targets.
# Run in openroad: CHECK_DEF, TECH_LEF, CELL_LEF, MACRO_LEFS and SETUP come from make.

# The flow settings are read first, into a namespace of their own.
namespace eval settings {
  proc block {} {}
  source $::env(SETUP)
}

set failures 0
set checks 0

proc check {name passed detail} {
  incr ::checks
  if {$passed} {
    puts "pass  $name"
  } else {
    incr ::failures
    puts "FAIL  $name: $detail"
  }
}

# Targets of the floorplan and of scan
set target_utilization 0.54
set utilization_band {0.50 0.60}
set required_halo 40.0
set required_routing_layers Metal1-Metal5
set allowed_orientations {R0 MX}
set required_chains 4
set east_ports {clk rst_n hit0_* hit1_* seg_* row_in_* row_out_* crossing_number*}
set north_ports {col_in_* col_out_* cfg_* alert scan_* slice_index* test_mode}
set links {row_in_valid row_out_valid row_in_data row_out_data col_in_valid col_out_valid col_in_data col_out_data}

# Flow settings
check "setting target_utilization" \
  [expr {abs($settings::target_utilization - $target_utilization) < 1e-6}] \
  "$settings::target_utilization, wants $target_utilization"
check "setting routing_layers" [expr {$settings::routing_layers eq $required_routing_layers}] \
  "$settings::routing_layers, wants $required_routing_layers"
check "setting macro_halo" [expr {$settings::macro_halo >= $required_halo}] \
  "$settings::macro_halo um, wants $required_halo"
check "setting scan_chains" [expr {$settings::scan_chains == $required_chains}] \
  "$settings::scan_chains, wants $required_chains"

# Placed design
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::unit}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}
set buffers {}
set tables {}
foreach macro [lsort -command by_name $macros] {
  switch [[$macro getMaster] getName] {
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend buffers $macro }
    RM_IHPSG13_2P_256x16_c2_bm_bist { lappend tables $macro }
  }
}
check "macro count" [expr {[llength $buffers] == 2 && [llength $tables] == 1 && [llength $macros] == 3}] \
  "[llength $buffers] hit buffers, [llength $tables] tables, [llength $macros] macros"

foreach macro $macros {
  set name [$macro getName]
  check "orientation $name" [expr {[$macro getOrient] in $allowed_orientations}] [$macro getOrient]
  check "fixed $name" [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] [$macro getPlacementStatus]
}

if {[llength $buffers] == 2 && [llength $tables] == 1} {
  lassign $buffers outer inner
  set table [lindex $tables 0]
  set outer_box [$outer getBBox]
  set inner_box [$inner getBBox]
  set table_box [$table getBBox]
  check "outer hit buffer in MX" [expr {[$outer getOrient] eq "MX"}] [$outer getOrient]
  check "inner hit buffer in R0" [expr {[$inner getOrient] eq "R0"}] [$inner getOrient]
  check "offset table in MX" [expr {[$table getOrient] eq "MX"}] [$table getOrient]
  check "stack in the south-west corner" \
    [expr {[$outer_box xMin] == [$core xMin] && [$outer_box yMin] == [$core yMin]}] \
    "outer hit buffer at ([um [$outer_box xMin]], [um [$outer_box yMin]])"
  check "stack order" \
    [expr {[$outer_box yMax] < [$inner_box yMin] && [$inner_box yMax] < [$table_box yMin]}] \
    "hit buffers and table overlap or are out of order"
  check "stack aligned on the west edge" \
    [expr {[$inner_box xMin] == [$core xMin] && [$table_box xMin] == [$core xMin]}] \
    "west edges at [um [$inner_box xMin]] and [um [$table_box xMin]]"
  set channel [um [expr {[$inner_box yMin] - [$outer_box yMax]}]]
  check "shared pin channel holds rows" [expr {$channel > 2 * $required_halo}] "$channel um"
}

# Keep-outs: no standard cell within the halo of a macro
set intruders {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  foreach macro $macros {
    set halo [expr {round($required_halo * $unit)}]
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
check "halo keep-outs" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $required_halo um of a macro, such as [lindex $intruders 0]"

# Utilization over the core left beside the macros and their halos
set blocked 0.0
foreach macro $macros {
  set box [$macro getBBox]
  set halo [expr {round($required_halo * $unit)}]
  set x_low [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y_low [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x_high [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y_high [expr {min([$box yMax] + $halo, [$core yMax])}]
  set blocked [expr {$blocked + [um [expr {$x_high - $x_low}]] * [um [expr {$y_high - $y_low}]]}]
}
# Halos of stacked macros overlap in the gaps between them
if {[llength $macros] == 3} {
  set gaps 0.0
  lassign [list [[lindex $buffers 0] getBBox] [[lindex $buffers 1] getBBox] [[lindex $tables 0] getBBox]] b0 b1 t0
  foreach {lower upper} [list $b0 $b1 $b1 $t0] {
    set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
    set overlap [expr {max(0.0, 2 * $required_halo - $gap)}]
    set width [um [expr {min([$lower xMax], [$upper xMax]) - [$core xMin]}]]
    set gaps [expr {$gaps + $overlap * ($width + $required_halo)}]
  }
  set blocked [expr {$blocked - $gaps}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $blocked)}]
lassign $utilization_band low high
check "utilization" [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.3f, band %.2f to %.2f" $utilization $low $high]

# Pins
proc edge_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die $::die
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
proc centre_along {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[edge_of $bterm] in {east west}} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set misplaced {}
set high_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (none)"
    continue
  }
  set wanted ""
  foreach pattern $east_ports {
    if {[string match $pattern $name]} { set wanted east }
  }
  foreach pattern $north_ports {
    if {[string match $pattern $name]} { set wanted north }
  }
  set edge [edge_of $bterm]
  if {$edge ne $wanted} {
    lappend misplaced "$name ($edge)"
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > 5} {
      lappend high_layers $name
    }
  }
}
check "pin sides" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge, such as [lrange $misplaced 0 3]"
check "pin layers" [expr {[llength $high_layers] == 0}] "pins above Metal5: [lrange $high_layers 0 3]"

set clock [$block findBTerm clk]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set offset [um [expr {abs([centre_along $clock] - $middle)}]]
check "clock pin at the east midpoint" [expr {[edge_of $clock] eq "east" && $offset <= 1.0}] \
  "[edge_of $clock] edge, $offset um from the midpoint"

# Link pins interleaved: each input bit beside its output bit
set apart {}
foreach {in out} $links {
  set in_terms {}
  foreach bterm [$block getBTerms] {
    if {[string match "$in\\\[*" [$bterm getName]]} {
      lappend in_terms $bterm
    }
  }
  foreach in_term $in_terms {
    set bit [string range [$in_term getName] [string length $in] end]
    set out_term [$block findBTerm "$out$bit"]
    if {$out_term eq "NULL" || [edge_of $in_term] ne [edge_of $out_term]} {
      lappend apart [$in_term getName]
      continue
    }
    set low [expr {min([centre_along $in_term], [centre_along $out_term])}]
    set high [expr {max([centre_along $in_term], [centre_along $out_term])}]
    foreach other [$block getBTerms] {
      if {$other eq $in_term || $other eq $out_term || [edge_of $other] ne [edge_of $in_term]} {
        continue
      }
      set along [centre_along $other]
      if {$along > $low && $along < $high} {
        lappend apart [$in_term getName]
        break
      }
    }
  }
}
check "link pins interleaved" [expr {[llength $apart] == 0}] \
  "[llength $apart] link bits not beside their partner, such as [lrange $apart 0 3]"

# Repair puts buffers and inverter pairs into the scan enable and into
# chain nets, so nets are followed through them, keeping the polarity.
proc repeater_polarity {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return 0
  }
  if {[string match sg13g2_inv_* $master]} {
    return 1
  }
  return -1
}
proc output_net_of {inst} {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return "NULL"
}
# Nets that carry the value of net, in the same polarity
proc nets_through_buffers {net} {
  set same [list $net]
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item current parity
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set flip [repeater_polarity $inst]
      set next [output_net_of $inst]
      if {$flip < 0 || $next eq "NULL"} {
        continue
      }
      set next_parity [expr {$parity ^ $flip}]
      if {$next_parity == 0} {
        lappend same $next
      }
      lappend pending [list $next $next_parity]
    }
  }
  return $same
}
# Loads of net beyond its repeaters, in the same polarity
proc loads_through_buffers {net} {
  set loads {}
  foreach same [nets_through_buffers $net] {
    foreach iterm [$same getITerms] {
      if {![$iterm isOutputSignal] && [repeater_polarity [$iterm getInst]] < 0} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Scan: every flop a scan flop on a chain, chains balanced, each ending on a lockup latch
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} {
    lappend plain [$inst getName]
  } elseif {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  }
}
check "full scan" [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $plain] flops without scan, [llength $scan_flops] scan flops"

set enable_nets [nets_through_buffers [[$block findBTerm scan_en] getNet]]
set off_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] || $master eq "sg13g2_slgcp_1"} {
    if {[[$inst findITerm SCE] getNet] ni $enable_nets} {
      incr off_enable
    }
  }
}
check "scan enable on every scan flop and clock gate" [expr {$off_enable == 0}] "$off_enable pins elsewhere"

set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $required_chains} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set net [$in_term getNet]
  set length 0
  set ended ""
  while {$net ne "NULL" && $ended eq ""} {
    set next "NULL"
    foreach iterm [loads_through_buffers $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        if {[dict exists $visited [$inst getName]]} {
          set ended "loop at [$inst getName]"
          break
        }
        dict set visited [$inst getName] $chain
        incr length
        set next [[$inst findITerm Q] getNet]
        break
      }
      if {$pin eq "D" && [string match sg13g2_dll* $master]} {
        set latch_net [[$inst findITerm Q] getNet]
        set clock_ok [expr {[[$inst findITerm GATE_N] getNet] ne "NULL"}]
        if {$latch_net ne "NULL" && [$out_term getNet] in [nets_through_buffers $latch_net] && $clock_ok} {
          set ended lockup
        } else {
          set ended "latch [$inst getName] does not drive scan_out\[$chain\]"
        }
        break
      }
    }
    if {$ended eq ""} {
      if {$next eq "NULL"} {
        set ended "open after $length flops"
      }
      set net $next
    }
  }
  check "chain $chain ends on a lockup latch at scan_out\[$chain\]" [expr {$ended eq "lockup"}] $ended
  lappend lengths $length
}
set on_chains [dict size $visited]
check "every scan flop on a chain" [expr {$on_chains == [llength $scan_flops]}] \
  "$on_chains of [llength $scan_flops] on chains"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check "chains balanced" [expr {$longest - $shortest <= 1 + $longest / 100}] "lengths $lengths"

puts [format "check_floorplan: %d checks, %d failed (utilization %.3f, chains %s)" \
  $checks $failures $utilization $lengths]
exit [expr {$failures > 0}]
