# Walks along the clock network of a linked design, one net at a time

proc output_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

proc input_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction == input"]
}

# Cell inputs on the net of a driver, across the hierarchy
proc loads_of {driver} {
  set loads {}
  foreach pin [get_fanout -from $driver -flat -pin_levels 1 -trace_arcs all] {
    if {[get_full_name $pin] ne [get_full_name $driver] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

# The pin that drives a load's net, or nothing
proc driver_of {load} {
  foreach pin [get_fanin -to $load -flat -pin_levels 1 -trace_arcs all] {
    if {[get_full_name $pin] ne [get_full_name $load]} {
      return $pin
    }
  }
  return {}
}
