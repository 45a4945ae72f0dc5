# Placement picture of a level with its spare islands marked

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set spares {}
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_[0-9]+$} [$inst getName] -> island]} {
    lappend spares [$inst getName]
    dict set islands $island 1
  }
}
if {[llength $spares] == 0} {
  error "island picture: no spare cells in $::env(DEF)"
}
puts "island picture: [dict size $islands] islands, [llength $spares] spare cells"

# Highlights need the GUI, which runs offscreen for this one procedure.
# Group 4 draws red over the grey outlines of the other cells.
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  foreach name $::spares {
    gui::highlight_inst $name 4
  }
  set die [$::block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
  set microns_per_pixel [expr {([lindex $area 2] - [lindex $area 0]) / $::env(PIXELS_ACROSS)}]
  save_image -area $area -resolution $microns_per_pixel $::env(PNG)
}
gui::show draw_picture false
