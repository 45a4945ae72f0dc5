# Clock H-tree of the top
#
# The clock enters at the west pin and runs along the horizontal channel to
# the root at the centre. From the root, two equal trunks run down the
# vertical channel to a branch point beside each pair of slice clock pins.
# Each branch buffer drives its two slices and, behind a delay that matches
# the slices' own 1.5 ns tree, the subtree of the top's registers on its side
# of the die. The divider taps the root, so that the AXI registers reach the
# same insertion as the core registers.

set clock_port clk
set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slice_insertion 1.5
# Delay cells for levelling, coarse then fine, with their rough delays in ns
set delay_cells {sg13g2_dlygate4sd3_1 0.55 sg13g2_buf_2 0.1}
set delay_cells_most 16

# Points of the tree, from the slices' own clock pins
proc pin_centre {name} {
  set box [[[block] findITerm $name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
lassign [pin_centre u_slice0/clk] south_west_x south_y
lassign [pin_centre u_slice1/clk] south_east_x south_east_y
lassign [pin_centre u_slice3/clk] north_west_x north_y
lassign [pin_centre u_slice2/clk] north_east_x north_east_y
if {abs($south_y - $south_east_y) > 1.0 || abs($north_y - $north_east_y) > 1.0} {
  error "slice clock pins of a pair are not level: $south_y $south_east_y $north_y $north_east_y"
}
set centre_x [expr {($south_west_x + $south_east_x) / 2}]
set centre_y [expr {($south_y + $north_y) / 2}]
set port_box [[lindex [[[block] findBTerm $clock_port] getBPins] 0] getBBox]
set entry_y [microns [$port_box yMin]]
set entry_x [expr {[microns [[[block] getCoreArea] xMin]] + 10.0}]
puts [format "clock: root (%.1f, %.1f), branches at %.1f and %.1f um" \
  $centre_x $centre_y $south_y $north_y]

# Sinks of the top, split by side; the divider moves to the root
set slice_pins {}
set divider_pins {}
set south_sinks {}
set north_sinks {}
foreach iterm [[[block] findNet $clock_port] getITerms] {
  if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
    continue
  }
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[[$inst getMaster] isBlock]} {
    lappend slice_pins $name
  } elseif {[string match $divider_pattern [$inst getName]]} {
    lappend divider_pins $name
  } elseif {[microns [lindex [$inst getLocation] 1]] < $centre_y} {
    lappend south_sinks $name
  } else {
    lappend north_sinks $name
  }
}
puts "clock: [llength $slice_pins] slice pins, [llength $south_sinks] south and\
  [llength $north_sinks] north sinks, [llength $divider_pins] at the root"

# Subtree roots of the top's registers, at the branch points
set south_top [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $south_sinks] \
  -location [list $centre_x $south_y] -buffer_name clock_top_south -net_name clock_top_south]
set north_top [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $north_sinks] \
  -location [list $centre_x $north_y] -buffer_name clock_top_north -net_name clock_top_north]

# Branch buffers drive two slices and their side's subtree
set south_loads [concat [lsearch -all -inline $slice_pins u_slice0/*] \
  [lsearch -all -inline $slice_pins u_slice1/*] "[get_full_name $south_top]/A"]
set north_loads [concat [lsearch -all -inline $slice_pins u_slice2/*] \
  [lsearch -all -inline $slice_pins u_slice3/*] "[get_full_name $north_top]/A"]
set south_branch [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $south_loads] \
  -location [list $centre_x $south_y] -buffer_name clock_branch_south -net_name clock_branch_south]
set north_branch [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $north_loads] \
  -location [list $centre_x $north_y] -buffer_name clock_branch_north -net_name clock_branch_north]

# Root, with the divider on its own output
set root_loads [concat "[get_full_name $south_branch]/A" "[get_full_name $north_branch]/A" $divider_pins]
set root [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $root_loads] \
  -location [list $centre_x $centre_y] -buffer_name clock_root -net_name clock_root]

# Entry buffer beside the west pin
set entry [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins "[get_full_name $root]/A"] \
  -location [list $entry_x $entry_y] -buffer_name clock_entry -net_name clock_trunk]

proc output_net {inst} {
  return [[[[block] findInst [get_full_name $inst]] findITerm X] getNet]
}

# Trunks on the thick top metals, at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [list [output_net $entry] [output_net $root] [output_net $south_branch] \
  [output_net $north_branch]]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers TopMetal1-TopMetal2 [get_nets [lmap net $trunk_nets {$net getName}]]

# The trunk's buffers go to legal sites next to their points and stay there.
detailed_placement
foreach inst [list $entry $root $south_branch $north_branch $south_top $north_top] {
  [[block] findInst [get_full_name $inst]] setPlacementStatus FIRM
}

# Subtrees of the top's registers and of the AXI clock
# The slices' pins lose their ideal lead now that the tree is built.
set axi_net [[[[block] findInst $clock_select_cell] findITerm X] getNet]
set axi_sinks {}
foreach iterm [$axi_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
unset_clock_latency [get_pins $slice_pins]
clock_tree_synthesis -buf_list $tree_cells -root_buf sg13g2_buf_16 -sink_clustering_size 8 \
  -clk_nets [list [[output_net $south_top] getName] [[output_net $north_top] getName] [$axi_net getName]]

set ::clock_tree_built 1
source $::env(SDC)
estimate_parasitics -placement

# Levelling
# Each subtree root gets delay cells in front until its registers' mean
# arrival reaches the slices' taps plus the slices' own tree. The divider
# gets the same, measured at the AXI registers.
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable report [list report_arrival -digits 6 $pin]
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at [lindex $pins 0] and the rest"
  }
  return [expr {$total / $count}]
}

proc level_subtree {input_pin sample target location name} {
  set cells {}
  foreach {cell step} $::delay_cells {
    while {[set mean [mean_arrival $sample]] < $target - $step / 2} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $input_pin] \
        -location $location -buffer_name ${name}_delay -net_name ${name}_delay
      estimate_parasitics -placement
      lappend cells $cell
      if {[llength $cells] > $::delay_cells_most} {
        error "$name needs more than $::delay_cells_most delay cells"
      }
    }
  }
  puts [format "clock: %s mean arrival %.3f ns for %.3f, %d delay cells" \
    $name $mean $target [llength $cells]]
}

set taps [mean_arrival $slice_pins]
set target [expr {$taps + $slice_insertion}]
puts [format "clock: slice taps at %.3f ns" $taps]
level_subtree "[get_full_name $south_top]/A" $south_sinks $target [list $centre_x $south_y] clock_top_south
level_subtree "[get_full_name $north_top]/A" $north_sinks $target [list $centre_x $north_y] clock_top_north
level_subtree [lindex $divider_pins 0] $axi_sinks $target [list $centre_x $centre_y] clock_divider
detailed_placement
check_placement

foreach pin $slice_pins {
  puts [format "clock: tap %s at %.3f ns" $pin [mean_arrival [list $pin]]]
}
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
