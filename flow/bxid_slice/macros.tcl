# SRAM stack in the outer (south-west) corner of the slice
#
# The SRAMs have all their signal pins on one long edge, so they stand in
# R0 or MX only. From the south: hit buffer of superlayer 0 in MX (pins
# north), the shared pin channel, hit buffer of superlayer 1 in R0 (pins
# south), and the offset table in MX with its pins north, toward the logic.

set hit_buffers [instances_of_master $hit_buffer_master]
set tables [instances_of_master $table_master]
if {[llength $hit_buffers] != 2 || [llength $tables] != 1} {
  error "expected two hit buffers and one offset table, found [llength $hit_buffers] and [llength $tables]"
}
lassign $hit_buffers outer_buffer inner_buffer
set table [lindex $tables 0]

set core [[block] getCoreArea]
set x [microns [$core xMin]]
set y [microns [$core yMin]]

proc place_in_stack {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [expr {$y + [microns [[$inst getMaster] getHeight]]}]
}

set y [place_in_stack $outer_buffer $x $y MX]
set y [snap [expr {$y + $pin_channel}] $row_height]
set y [place_in_stack $inner_buffer $x $y R0]
set y [snap [expr {$y + $back_gap}] $row_height]
set y [place_in_stack $table $x $y MX]

# Halos: no rows within the halo of any macro, and a hard blockage there
# so that no later step puts a cell into it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [concat $hit_buffers $tables] {
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  odb::dbBlockage_create [block] \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
  puts [format "macros: %s %s at (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
