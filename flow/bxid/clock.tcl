# Clock H-tree of the top
#
# The clock enters at the west pin and runs on TopMetal2 along the
# horizontal channel to the root at the die centre. From the root, two equal
# branches run on TopMetal1 down the vertical channel to a branch point
# level with each pair of slice clock pins. Each branch buffer drives its
# two slices and, behind a delay that matches the slices' own tree,
# the subtree of the top's registers on its side of the centre line. The
# core registers in the horizontal channel, the bridge's among them, have a
# subtree of their own on a branch from the root along the channel.
#
# The divide-by-two, its clock buffer and the test clock select stand at the
# root and hang on its output. Their AXI clock runs back west on TopMetal2
# beside the trunk, with the trunk's rule and drivers, to a subtree over the
# AXI registers. That subtree is levelled at the slow corner to the same
# insertion as the core registers, and the select's test path at the fast
# corner to the functional AXI arrival there.

set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trunk_cell sg13g2_buf_16
set subtree_cell sg13g2_buf_8
# Delay cells for levelling, coarse then fine, with their rough delays in ns
set delay_cells {sg13g2_dlygate4sd3_1 0.55 sg13g2_buf_2 0.1}
set delay_cells_most 16
# Rough scale of those delays at each corner
set delay_scale {slow 1.0 fast 0.45}

# Points of the tree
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
set centre_y [expr {([microns [[[[block] findInst u_slice0] getBBox] yMax]] + \
                     [microns [[[[block] findInst u_slice2] getBBox] yMin]]) / 2}]
set arm [expr {($north_y - $south_y) / 2}]
set south_point [list $centre_x [expr {$centre_y - $arm}]]
set north_point [list $centre_x [expr {$centre_y + $arm}]]
set port_box [[lindex [[[block] findBTerm $clock_port] getBPins] 0] getBBox]
set entry_point [list [expr {[microns [[[block] getCoreArea] xMin]] + 10.0}] \
  [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
puts [format "clock: root (%.1f, %.1f), branch points %.1f um above and below" $centre_x $centre_y $arm]

# Sinks, split at the centre line as the scan chains are
set slice_pins {}
set divider_pins {}
set select_pins {}
set south_sinks {}
set north_sinks {}
set channel_sinks {}
set channel_low [microns [[[[block] findInst u_slice0] getBBox] yMax]]
set channel_high [microns [[[[block] findInst u_slice2] getBBox] yMin]]
set channel_x 0.0
set channel_y 0.0
foreach iterm [[port_net $clock_port] getITerms] {
  if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
    continue
  }
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[[$inst getMaster] isBlock]} {
    lappend slice_pins $name
  } elseif {[string match $divider_pattern [$inst getName]] || [$inst getName] eq $divider_lockup} {
    lappend divider_pins $name
  } elseif {[$inst getName] eq $clock_select_cell} {
    lappend select_pins $name
  } elseif {[lindex [center_of $inst] 1] > $channel_low && [lindex [center_of $inst] 1] < $channel_high} {
    lappend channel_sinks $name
    lassign [center_of $inst] x y
    set channel_x [expr {$channel_x + $x}]
    set channel_y [expr {$channel_y + $y}]
  } elseif {[lindex [center_of $inst] 1] < $centre_y} {
    lappend south_sinks $name
  } else {
    lappend north_sinks $name
  }
}
puts "clock: [llength $slice_pins] slice pins, [llength $south_sinks] south,\
  [llength $north_sinks] north and [llength $channel_sinks] channel sinks, [llength $divider_pins] divider pins and\
  [llength $select_pins] clock select at the root"
set channel_point [list [expr {$channel_x / [llength $channel_sinks]}] [expr {$channel_y / [llength $channel_sinks]}]]
if {[llength $slice_pins] != 4 || [llength $divider_pins] != 2 || [llength $select_pins] != 1} {
  error "expected four slice pins, the divider flop with its lockup latch and the test clock select"
}

# AXI registers, on the select's output
set axi_net [[[[block] findInst $clock_select_cell] findITerm X] getNet]
set axi_sinks {}
set axi_x 0.0
set axi_y 0.0
foreach iterm [$axi_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [center_of [$iterm getInst]] x y
    set axi_x [expr {$axi_x + $x}]
    set axi_y [expr {$axi_y + $y}]
  }
}
set axi_point [list [expr {$axi_x / [llength $axi_sinks]}] [expr {$axi_y / [llength $axi_sinks]}]]
set divider_point [center_of [[block] findInst $clock_select_cell]]
puts [format "clock: %d AXI registers around (%.1f, %.1f), divider at (%.1f, %.1f)" \
  [llength $axi_sinks] {*}$axi_point {*}$divider_point]

# Tree buffers, from the leaves up
set south_top [insert_buffer -buffer_cell $subtree_cell -load_pins [get_pins $south_sinks] \
  -location $south_point -buffer_name clock_top_south -net_name clock_top_south]
set north_top [insert_buffer -buffer_cell $subtree_cell -load_pins [get_pins $north_sinks] \
  -location $north_point -buffer_name clock_top_north -net_name clock_top_north]

set south_loads [concat [lsearch -all -inline $slice_pins u_slice0/*] \
  [lsearch -all -inline $slice_pins u_slice1/*] "[get_full_name $south_top]/A"]
set north_loads [concat [lsearch -all -inline $slice_pins u_slice2/*] \
  [lsearch -all -inline $slice_pins u_slice3/*] "[get_full_name $north_top]/A"]
set south_branch [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $south_loads] \
  -location $south_point -buffer_name clock_branch_south -net_name clock_branch_south]
set north_branch [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $north_loads] \
  -location $north_point -buffer_name clock_branch_north -net_name clock_branch_north]

# Channel branch: a trunk driver beside the root, and the subtree's root at
# the channel registers
set channel_top [insert_buffer -buffer_cell $subtree_cell -load_pins [get_pins $channel_sinks] \
  -location $channel_point -buffer_name clock_top_channel -net_name clock_top_channel]
set channel_branch [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins "[get_full_name $channel_top]/A"] \
  -location [list $centre_x $centre_y] -buffer_name clock_branch_channel -net_name clock_branch_channel]

set root_loads [concat "[get_full_name $south_branch]/A" "[get_full_name $north_branch]/A" \
  "[get_full_name $channel_branch]/A" $divider_pins $select_pins]
set root [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $root_loads] \
  -location [list $centre_x $centre_y] -buffer_name clock_root -net_name clock_root]

set entry [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins "[get_full_name $root]/A"] \
  -location $entry_point -buffer_name clock_entry -net_name clock_trunk]

# AXI branch: a trunk driver beside the select, and the subtree's root at
# the AXI registers
set axi_top [insert_buffer -buffer_cell $subtree_cell -load_pins [get_pins $axi_sinks] \
  -location $axi_point -buffer_name clock_axi_top -net_name clock_axi_top]
# The branch's driver stands east of the select, so that its climb to
# TopMetal2 keeps clear of the root net's vertical TopMetal1 line through
# the centre; west of it the root buffer fills the row.
set axi_branch_point [list [expr {[lindex $divider_point 0] + $axi_branch_offset}] [lindex $divider_point 1]]
set axi_branch [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins "[get_full_name $axi_top]/A"] \
  -location $axi_branch_point -buffer_name clock_axi_branch -net_name clock_axi_branch]

proc output_net_of {inst} {
  return [[[[block] findInst [get_full_name $inst]] findITerm X] getNet]
}

# Trunk and branches at double width and spacing, on the thick metals
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_net [output_net_of $entry]
set axi_branch_net [output_net_of $axi_branch]
set channel_branch_net [output_net_of $channel_branch]
set branch_nets [list [output_net_of $root] [output_net_of $south_branch] [output_net_of $north_branch]]
foreach net [concat [list $trunk_net $axi_branch_net $channel_branch_net] $branch_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
source tools/layout_hooks.tcl
keep_nets_on_layers TopMetal2 [list [$trunk_net getName] [$axi_branch_net getName] [$channel_branch_net getName]]
keep_nets_on_layers TopMetal1 [[output_net_of $root] getName]
# The branch buffers' nets are short horizontal stubs to the slices' Metal3
# pins. Held to TopMetal1, they ran against its direction and ended on the
# root net's track above the branch buffer, 2.6 um from its line end where
# the rule asks for 3.28 um.
keep_nets_on_layers Metal3-Metal5 [list [[output_net_of $south_branch] getName] [[output_net_of $north_branch] getName]]

# The tree's buffers go to legal sites at their points and stay there.
detailed_placement
set tree_buffers [list $entry $root $south_branch $north_branch $south_top $north_top $axi_branch $axi_top \
  $channel_branch $channel_top]
foreach buffer $tree_buffers {
  [[block] findInst [get_full_name $buffer]] setPlacementStatus FIRM
}

# Subtrees of the top's registers and of the AXI registers
# The slices' pins lose their ideal lead now that the tree is built. The
# subtrees take no rule of their own, since timing repair after the tree
# can stop on nets that carry one.
unset_clock_latency [get_pins $slice_pins]
clock_tree_synthesis -buf_list $tree_cells -root_buf $trunk_cell -sink_clustering_size 8 \
  -max_skew 0.1 -apply_ndr none \
  -clk_nets [list [[output_net_of $south_top] getName] [[output_net_of $north_top] getName] \
    [[output_net_of $axi_top] getName] [[output_net_of $channel_top] getName]]

set ::clock_tree_built 1
source $::env(SDC)
estimate_parasitics -placement

# Levelling
# Each subtree root gets delay cells in front until its registers' mean
# arrival at the slow corner reaches the slices' taps plus the slices' own
# tree. The divider gets the same, measured at the AXI registers.
source $::env(FLOW_DIR)/clock_report.tcl

proc level_subtree {input_pins sample target location name {scene slow}} {
  set cells {}
  set last [lindex $::delay_cells end]
  foreach {cell step} $::delay_cells {
    # Coarse cells while a whole one fits, fine ones to the nearest
    set slack [expr {$step == $last ? $step / 2 : $step}]
    set slack [expr {$slack * [dict get $::delay_scale $scene]}]
    while {[set arrival [mean [arrivals $sample $scene]]] < $target - $slack} {
      set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins $input_pins] \
        -location $location -buffer_name ${name}_delay -net_name ${name}_delay]
      # Repair would take the test select's cells out, since functional
      # timing never sees their arc.
      [[block] findInst [get_full_name $delay]] setDoNotTouch 1
      estimate_parasitics -placement
      lappend cells $cell
      if {[llength $cells] > $::delay_cells_most} {
        error "$name needs more than $::delay_cells_most delay cells"
      }
    }
  }
  puts [format "clock: %s mean arrival %.3f ns for %.3f at %s, %d delay cells" \
    $name $arrival $target $scene [llength $cells]]
}

# The slices' registers sit their own tree, as their timing views give it,
# behind the taps. The top's subtrees span whole margins, and on the
# extracted wires of the routed top their registers came out later against
# the slices' than the placement's estimate had them, so they are aimed
# that much earlier.
set taps [mean [arrivals $slice_pins slow]]
set target [expr {$taps + [slice_tree_delay slow] - $extraction_allowance}]
puts [format "clock: slice taps at %.3f ns, top registers aimed at %.3f ns" $taps $target]
level_subtree "[get_full_name $south_top]/A" $south_sinks $target $south_point clock_top_south
level_subtree "[get_full_name $north_top]/A" $north_sinks $target $north_point clock_top_north
# The channel's delay cells stand at the root, in front of its branch, so
# that the branch's 0.9 mm of TopMetal2 ends on the subtree buffer's gate.
# Ended on a delay cell's small gate, the net broke the kit's cap on metal
# over gate area, 33,212 against 20,000 (antenna_strict_6).
level_subtree "[get_full_name $channel_branch]/A" $channel_sinks $target [list $centre_x $centre_y] clock_top_channel
level_subtree $divider_pins $axi_sinks $target $divider_point clock_divider

# In test mode the select passes the core clock to the AXI registers. That
# path is levelled at the fast corner to the functional AXI arrival there,
# so that hold between the AXI and core registers in capture rests on the
# same arrival as in functional mode.
# The functional constraints cut the select's test arc, so it is opened
# for the measurement and cut again after it.
# With both corners loaded, the timer can give a divided clock the slow
# corner's delay up to its divider at the fast corner too. Here the AXI
# registers' fast arrival read 0.854 ns, and 0.856 ns in a session with the
# fast corner alone (top_route_22), so the figure is taken as it stands.
set fast_target [mean [arrivals $axi_sinks fast]]
set select_cell [get_cells $clock_select_cell]
unset_disable_timing -from A1 -to X $select_cell
set_case_analysis 1 [get_ports test_mode]
level_subtree $select_pins $axi_sinks $fast_target $divider_point clock_test_select fast
set_case_analysis 0 [get_ports test_mode]
set_disable_timing -from A1 -to X $select_cell
detailed_placement
check_placement

# Tap spread and insertion at both corners
write_clock_report $::env(OUT_DIR)/clock.rpt

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
