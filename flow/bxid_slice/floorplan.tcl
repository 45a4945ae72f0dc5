# Slice outline, rows and tracks

set cell_area [standard_cell_area $scan_twins]
set macro_width 0.0
set stack_height [expr {$pin_channel + $back_gap}]
foreach inst [concat [instances_of_master $hit_buffer_master] [instances_of_master $table_master]] {
  set master [$inst getMaster]
  set macro_width [expr {max($macro_width, [microns [$master getWidth]])}]
  set stack_height [expr {$stack_height + [microns [$master getHeight]]}]
}

# The stack sits in the south-west corner of the core, so only its north
# and east halos take core area.
set stack_area [expr {($macro_width + $macro_halo) * ($stack_height + $macro_halo)}]
if {[llength $die_size] == 2} {
  lassign $die_size die_width die_height
} else {
  set core_area [expr {$cell_area / $target_utilization + $stack_area}]
  set core_width [expr {sqrt($core_area * $aspect_ratio)}]
  set core_height [expr {$core_area / $core_width}]
  set die_width [expr {[snap [expr {$core_width + 2 * $core_margin_x}] $site_width] + $site_width}]
  set die_height [expr {[snap [expr {$core_height + 2 * $core_margin_y}] $row_height] + $row_height}]
}
puts [format "floorplan: cells %.0f um2 with scan flops, stack %.0f um2, die %.2f x %.2f um" \
  $cell_area $stack_area $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

foreach {layer pitches} $track_pitches {
  lassign $pitches x_pitch y_pitch
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch \
    -x_offset [expr {$x_pitch / 2}] -y_offset [expr {$y_pitch / 2}]
}
make_tracks TopMetal1
make_tracks TopMetal2

apply_block_settings
