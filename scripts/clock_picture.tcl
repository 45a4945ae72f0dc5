# Picture of the top's clock tree for the specification, from the routed DEF

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]

source scripts/clock_walk.tcl

# Trunk, root, entry and branch buffers
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets [$net getName]
  }
}
proc instances_named {pattern} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set roots [instances_named clock_root*]
set entries [instances_named clock_entry*]
set branches [instances_named clock_branch_*]
set axi_repeaters [instances_named clock_axi*]
set axi_nets [lmap net [$block getNets] {
  if {![string match clock_axi* [$net getName]]} {
    continue
  }
  $net getName
}]
if {[llength $trunk_nets] == 0} {
  error "clock picture: no net with the rule clock_trunk"
}
if {[llength $roots] != 1} {
  error "clock picture: [llength $roots] root buffers named clock_root, not one"
}
puts "clock picture: [llength $trunk_nets] trunk nets, root [lindex $roots 0],\
  [llength $entries] entry and [llength $branches] branch buffers"
if {[llength $axi_repeaters] == 0} {
  puts "clock picture: no AXI branch (no clock_axi repeaters), left out"
} else {
  puts "clock picture: AXI branch of [llength $axi_repeaters] repeaters and [llength $axi_nets] nets"
}

# Clock network of the top
# Forward from the clk port through buffers, inverters and clock gates,
# stopping at registers and at the slices. The one cell with other inputs
# besides the clock is the test clock select, and the walk goes on behind it.
set named [concat $roots $entries $branches $axi_repeaters]
set tree_buffers {}
set selects {}
set visited {}
set front [get_ports clk]
while {[llength $front] > 0} {
  set next {}
  foreach driver $front {
    foreach pin [loads_of $driver] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
        if {$name ni $named} {
          lappend tree_buffers $name
        }
        lappend next {*}[output_pins $cell]
      } elseif {![get_property $pin is_register_clock] && [llength [input_pins $cell]] > 1
                && [llength [output_pins $cell]] == 1} {
        dict set selects $name [get_full_name $pin]
        lappend next {*}[output_pins $cell]
      }
    }
  }
  set front $next
}
if {[dict size $selects] != 1} {
  error "clock picture: [dict size $selects] cells on the clock network take other inputs, not one test clock select"
}

# Divider
# Back from the select's other inputs through buffers to the divider flop
set select [lindex [dict keys $selects] 0]
set divider_cells [list $select]
foreach input [input_pins [get_cells $select]] {
  if {[get_full_name $input] eq [dict get $selects $select]} {
    continue
  }
  set path {}
  set pin [driver_of $input]
  while {$pin ne "" && ![get_property $pin is_port]} {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend path [get_full_name $cell]
      set pin [driver_of [lindex [input_pins $cell] 0]]
      continue
    }
    foreach clock_pin [input_pins $cell] {
      if {[get_property $clock_pin is_register_clock]} {
        lappend divider_cells {*}$path [get_full_name $cell]
      }
    }
    break
  }
}
if {[llength $divider_cells] < 3} {
  error "clock picture: no divider flop and clock buffer behind the test clock select $select"
}
puts "clock picture: divider cells [join $divider_cells {, }]"
puts "clock picture: [llength $tree_buffers] subtree buffers"

# Drawing
# Highlights need the GUI, which runs offscreen for this one procedure.
# The highlight groups set the colours (0 green for the subtree buffers,
# 1 yellow, 2 cyan, 3 magenta, 4 red), and a later group is drawn over an
# earlier one. The other cells show as grey outlines, under every highlight.
proc highlight {group names {type inst}} {
  foreach name $names {
    gui::highlight_$type $name $group
  }
}

# A label beside a cell, 30 um off its centre towards the corner opposite
# the anchor, so that it clears the channel's wires
proc label_at {name text anchor colour} {
  set box [[$::block findInst $name] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set dy [expr {[string match bottom* $anchor] ? 30 : -30}]
  add_label -position [list [expr {$x + 30}] [expr {$y + $dy}]] -anchor $anchor -color $colour -size 10 $text
}

# A label halfway between two cells, clear of the channel
proc label_between {first second text anchor colour} {
  set points {}
  foreach name [list $first $second] {
    set box [[$::block findInst $name] getBBox]
    lappend points [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign $points x0 y0 x1 y1
  set dy [expr {[string match bottom* $anchor] ? 40 : -40}]
  add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2 + $dy}]] -anchor $anchor \
    -color $colour -size 10 $text
}

proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Labels" visible true

  highlight 0 $::tree_buffers
  highlight 1 $::trunk_nets net
  highlight 2 $::axi_repeaters
  highlight 2 $::axi_nets net
  highlight 3 $::divider_cells
  highlight 4 [concat $::roots $::entries $::branches]

  label_at [lindex $::roots 0] root "bottom left" red
  label_at $::select divider "top left" magenta
  label_between [lindex $::entries 0] [lindex $::roots 0] trunk "top left" yellow
  if {[llength $::axi_repeaters] > 0} {
    label_between [lindex $::axi_repeaters end] $::select "AXI branch" "bottom left" cyan
  }

  set die [$::block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
  set microns_per_pixel [expr {([lindex $area 2] - [lindex $area 0]) / $::env(PIXELS_ACROSS)}]
  save_image -area $area -resolution $microns_per_pixel $::env(PNG)
}
gui::show draw_picture false
