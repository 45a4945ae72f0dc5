# Pin rows along one edge of the die

# Places the ports in order along an edge, from start (um along the edge,
# counted from the west or south end) in steps of pitch. Returns the next
# free position. East and west pins lie on the horizontal layer, north and
# south pins on the vertical one.
proc place_pin_row {names edge start pitch} {
  set die [[block] getDieArea]
  set x_low [microns [$die xMin]]
  set y_low [microns [$die yMin]]
  set x_high [microns [$die xMax]]
  set y_high [microns [$die yMax]]
  set depth $::pin_depth
  set position $start
  foreach name $names {
    switch $edge {
      east {
        set layer $::pin_layer_horizontal
        set location [list [expr {$x_high - $depth / 2.0}] $position]
        set size [list $depth $::pin_width_horizontal]
      }
      west {
        set layer $::pin_layer_horizontal
        set location [list [expr {$x_low + $depth / 2.0}] $position]
        set size [list $depth $::pin_width_horizontal]
      }
      north {
        set layer $::pin_layer_vertical
        set location [list $position [expr {$y_high - $depth / 2.0}]]
        set size [list $::pin_width_vertical $depth]
      }
      south {
        set layer $::pin_layer_vertical
        set location [list $position [expr {$y_low + $depth / 2.0}]]
        set size [list $::pin_width_vertical $depth]
      }
      default {
        error "unknown edge $edge"
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Position of a track of the layer nearest to value, for pin centres
proc on_track {value pitch offset} {
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}
