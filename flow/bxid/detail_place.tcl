# Scan chains of the top's own flops, setup repair, then legal positions

# Scan flops
# The flops keep their places from global placement, and the legalizer
# makes room for the wider scan flops below. A swap makes each flop anew,
# which the east lane's dont_touch nets refuse, so their mark is lifted
# for it.
set held_nets [release_held_nets]
swap_scan_flops $scan_twins $scan_enable
hold_nets $held_nets

# Chain order
# Flops are grouped by the branch of the clock tree that will feed them: the
# core clock below and above the centre line, where the tree splits, and
# the AXI clock. Each group is ordered by location, the groups follow one
# another, and the order is cut into the two chains. A lockup latch stands
# wherever a chain leaves a branch, and at each chain's end.
set centre_y [expr {([microns [[[[block] findInst u_slice0] getBBox] yMax]] + \
                     [microns [[[[block] findInst u_slice2] getBBox] yMin]]) / 2}]
set core_clock [port_net $clock_port]
set groups {}
foreach flop [instances_of_master sg13g2_sdf*] {
  # The divider is clocked from the root ahead of both branches, so it is a
  # branch of its own, and its lockup latch joins its clock in the tree.
  if {[string match $divider_pattern [$flop getName]]} {
    dict lappend groups divider $flop
    continue
  }
  set clock [[$flop findITerm CLK] getNet]
  if {$clock ne $core_clock} {
    set branch [$clock getName]
  } elseif {[lindex [center_of $flop] 1] < $centre_y} {
    set branch south
  } else {
    set branch north
  }
  dict lappend groups $branch $flop
}
set order {}
set branch_of {}
foreach branch [concat south [lsort [lsearch -all -inline -not -regexp [dict keys $groups] {^(south|north)$}]] north] {
  if {![dict exists $groups $branch]} {
    continue
  }
  foreach flop [lindex [chain_orders [dict get $groups $branch] 1 $scan_band] 0] {
    lappend order $flop
    dict set branch_of $flop $branch
  }
  puts [format "scan: branch %-20s %5d flops" $branch [llength [dict get $groups $branch]]]
}

# A chain must not end on the first stage of a synchronizer, whose input
# the crossing checks then see driven from the scan output. Such a flop
# trades places with the one before it.
proc synchronizer_first_stage {flop} {
  return [regexp {[./]stage\$} [$flop getName]]
}

set chain_count [llength $scan_ports]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * [llength $order] / $chain_count}]
  set last [expr {($chain + 1) * [llength $order] / $chain_count - 1}]
  set flops [lrange $order $first $last]
  if {[synchronizer_first_stage [lindex $flops end]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }
  lappend chains $flops
}

# Lockup latch after a flop, on that flop's clock, with its reset tied off
set lockup_cell [[ord::get_db] findMaster [lindex $lockup_latch 0]]
set tie_cell [[ord::get_db] findMaster [lindex $tie_high 0]]
set lockups 0
proc add_lockup {flop data} {
  global lockup_cell tie_cell lockup_latch tie_high lockups divider_pattern divider_lockup
  set name "scan_lockup_$lockups"
  if {[string match $divider_pattern [$flop getName]]} {
    set name $divider_lockup
  }
  set latch [odb::dbInst_create [block] $lockup_cell $name]
  set tie [odb::dbInst_create [block] $tie_cell "${name}_tie"]
  set tie_net [new_net "${name}_high"]
  [$tie findITerm [lindex $tie_high 1]] connect $tie_net
  connect_pin $latch D $data
  connect_pin $latch GATE_N [[$flop findITerm CLK] getNet]
  connect_pin $latch [lindex $lockup_latch 1] $tie_net
  foreach cell [list $latch $tie] {
    $cell setLocation {*}[$flop getLocation]
    $cell setPlacementStatus PLACED
  }
  incr lockups
  return $latch
}

# Stitching
set report [open $::env(OUT_DIR)/scan_chains.txt w]
foreach port $scan_ports flops $chains {
  set in_term [[block] findBTerm "scan_in\[$port\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [new_net "scan_in_$port"]
    $in_term connect $previous
  }
  set previous_flop {}
  foreach flop $flops {
    if {$previous_flop ne "" && [dict get $branch_of $flop] ne [dict get $branch_of $previous_flop]} {
      set previous [output_net [add_lockup $previous_flop $previous] Q]
    }
    connect_pin $flop SCD $previous
    set previous [output_net $flop Q]
    set previous_flop $flop
  }

  set out_term [[block] findBTerm "scan_out\[$port\]"]
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    remove_unloaded_tie $old
  }
  set out_net [new_net "scan_out_$port"]
  $out_term connect $out_net
  [[add_lockup $previous_flop $previous] findITerm Q] connect $out_net

  # The scan input pin had no load when the ports were buffered, so its
  # first flop gets a buffer of its own beside the pin. The buffer is kept
  # out of timing repair: where the first flop stood across the die, repair
  # replaced it with one 2.4 mm from the pin, and the pin's long wire made
  # the top's timing view differ from flat timing by 75 ps at that port.
  set first [lindex $flops 0]
  set box [[lindex [$in_term getBPins] 0] getBBox]
  set in_buffer [insert_buffer -buffer_cell $scan_port_buffer -load_pins [get_pins "[$first getName]/SCD"] \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name scan_in_buffer -net_name scan_in]
  [[block] findInst [get_full_name $in_buffer]] setDoNotTouch 1
  puts $report [format "chain %d length %d first %s last %s" $port [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts "scan: [llength $order] flops in [llength $chains] chains, $lockups lockup latches"

# The scan enable pin likewise drives a buffer of its own beside it, ahead
# of every load that the swap gave the pin. Buffer and pin net are kept out
# of timing repair: repair had replaced the port's buffer with an inverter
# 2.8 mm from the pin, and that wire made the top's timing view differ from
# flat timing by 83 ps at the port (release 1.2). The fanout behind the
# buffer is left to the repairs.
set enable_term [[block] findBTerm $scan_enable]
set box [[lindex [$enable_term getBPins] 0] getBBox]
set enable_buffer [insert_buffer -buffer_cell $scan_enable_buffer -net [get_nets [[$enable_term getNet] getName]] \
  -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name scan_en_buffer -net_name scan_en_fanout]
[[block] findInst [get_full_name $enable_buffer]] setDoNotTouch 1
[$enable_term getNet] setDoNotTouch 1
puts "scan: $scan_enable drives [llength [[$enable_term getNet] getITerms]] pin through [get_full_name $enable_buffer]"
global_connect
require_supplies

# Setup repair and legal positions
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_size_down -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
require_constrained
write_spare_map $::env(OUT_DIR)/$stage.spares.tsv

report_worst_slack -max -digits 3
report_tns -digits 3
