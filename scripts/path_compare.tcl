# Paths of the slice broken into their parts, in the slice alone, in the
# flat block or through the slice's timing view

set report_name "path compare"
source scripts/report_inputs.tcl

set session [input SESSION]
set context [input CONTEXT]
set pairs [input PATHS]

proc report_text {args} {
  sta::redirect_string_begin
  uplevel 1 $args
  return [sta::redirect_string_end]
}

proc figure_from {text pattern what} {
  if {![regexp -line $pattern $text line value]} {
    error "path compare: no $what in: [string range $text 0 200]"
  }
  return $value
}

proc read_libraries {} {
  foreach lib [input LIBS] {
    if {![file readable $lib]} {
      error "path compare: library $lib is not there"
    }
    read_liberty $lib
  }
}

proc sdc_period {} {
  set text [read [set channel [open [input_file SDC]]]][close $channel]
  return [figure_from $text {^create_clock -name clk -period ([0-9.]+) } "clock period in [input SDC]"]
}

# View context
# The view stands alone in a wrapper that ties each of its ports to a port
# of the same name. The ports' drivers and loads are those of the slice's
# constraints. Derates and uncertainty are left out, since the view's arcs
# already hold the derates of the session that wrote them.
proc read_view_design {} {
  read_libraries
  set view [input_file VIEW]
  read_liberty $view
  set cells [get_lib_cells */[input SLICE]]
  if {[llength $cells] != 1} {
    error "path compare: $view holds no single cell [input SLICE]"
  }
  # Bus members come as single pins, buses as wires of their width
  set directions {}
  set widths {}
  foreach lib_port [get_lib_pins -of_objects $cells] {
    set name [get_name $lib_port]
    set direction [get_property $lib_port direction]
    if {$direction ni {input output}} {
      error "path compare: view pin $name is $direction"
    }
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> name bit]} {
      dict lappend widths $name $bit
    }
    dict set directions $name $direction
  }
  set ports {}
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    if {[dict exists $widths $name]} {
      set bits [lsort -integer [dict get $widths $name]]
      if {[lindex $bits 0] != 0 || [lindex $bits end] != [llength $bits] - 1} {
        error "path compare: bus $name of the view is not numbered from 0 without gaps"
      }
      lappend declarations "  $direction \[[lindex $bits end]:0\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
    lappend ports $name
    lappend connections ".$name\($name\)"
  }
  set wrapper [file rootname [input REPORT]]_wrapper.v
  set channel [open $wrapper w]
  puts $channel "// Written by scripts/path_compare.tcl around the timing view [file tail $view]"
  puts $channel "module view_wrapper ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  [input SLICE] u_slice ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design view_wrapper

  create_clock -name clk -period [sdc_period] [get_ports clk]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.020 [all_outputs]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  # An ideal clock reaches the view with no slew, and the timer then reads
  # its arcs at the tables' first row.
  set_propagated_clock [all_clocks]
}

# Design
if {$context eq "slice"} {
  read_libraries
  read_verilog [input_file SLICE_NETLIST]
  link_design [input SLICE]
  read_spef [input_file SLICE_SPEF]
  set ::clock_tree_built 1
  read_sdc [input_file SDC]
  set copies [list ""]
} elseif {$context eq "flat"} {
  set copies [read_flat_design]
} elseif {$context eq "view"} {
  read_view_design
  set copies [list u_slice]
} else {
  error "path compare: CONTEXT is $context, not slice, flat or view"
}

set number {(-?[0-9.]+(?:e[-+]?[0-9]+)?)}
set worst_slack [figure_from [report_text report_worst_slack -max -digits 4] "^worst slack max $number" "setup slack"]
if {$context ne "view"} {
  set annotation [report_text report_parasitic_annotation -report_unannotated]
  set unannotated [figure_from $annotation {([0-9]+) unannotated} "parasitic annotation count"]
  set bare_drivers {}
  foreach line [lrange [split $annotation \n] 1 end] {
    dict set bare_drivers [string map {\\ {}} [string trim $line]] 1
  }
}

# The tap is the one cell input that the slice's clk pin drives.
proc tap_of {copy} {
  if {$copy eq ""} {
    set net [get_nets -of_objects [get_ports clk]]
  } else {
    set net [get_nets $copy/clk]
  }
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1} {
    error "path compare: the clk net of [expr {$copy eq "" ? "the slice" : $copy}] drives [llength $loads] cell inputs, not one"
  }
  return [lindex $loads 0]
}

proc pin_figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    error "path compare: no $property at [get_full_name $pin]"
  }
  return $value
}

proc single_path {from to what} {
  set path_ends [find_timing_paths -path_delay max -from $from -to $to]
  if {[llength $path_ends] != 1} {
    error "path compare: [llength $path_ends] setup paths for $what"
  }
  return [lindex $path_ends 0]
}

# Parts of one path
# Clock arrivals are rising-edge arrivals, late at the launch flop and early
# at the capture flop, as the setup check takes them, and the capture time
# is given without the period. A path from a port launches at the port's
# input delay. Every wire delay is the delay into a cell input, and every
# other step of the data path is a cell arc. The setup arc is what a timing
# view would put between the slice's pin and clock for the same path: data
# delay and setup time less the capture clock.
proc path_parts {copy start_name end_name} {
  set prefix [expr {$copy eq "" ? "" : "$copy/"}]
  set what "$prefix$start_name -> $prefix$end_name"
  set from_port [expr {$copy eq "" && [get_ports -quiet $start_name] ne ""}]
  if {$from_port} {
    set start [get_ports $start_name]
  } else {
    set start [get_cells -quiet $prefix$start_name]
  }
  set end [get_pins -quiet $prefix$end_name]
  if {$start eq "" || $end eq ""} {
    error "path compare: no startpoint $prefix$start_name or no endpoint $prefix$end_name"
  }
  set path_end [single_path $start $end $what]

  set end_clock_pins [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
  if {[llength $end_clock_pins] != 1} {
    error "path compare: the capture flop of $what has no single clock pin"
  }
  set capture [pin_figure [lindex $end_clock_pins 0] arrival_min_rise]
  set points [get_property $path_end points]
  if {$from_port} {
    set launch [get_property [lindex $points 0] arrival]
    set points [lrange $points 1 end]
  } else {
    set start_clock_pins [get_pins -of_objects $start -filter "is_register_clock == 1"]
    if {[llength $start_clock_pins] != 1} {
      error "path compare: the launch flop of $what has no single clock pin"
    }
    set launch [pin_figure [lindex $start_clock_pins 0] arrival_max_rise]
  }

  set ns 1e9
  set slack [expr {[$path_end slack] * $ns}]
  set arrival [expr {[$path_end data_arrival_time] * $ns}]
  set required [expr {[$path_end data_required_time] * $ns}]
  set crpr [expr {[$path_end crpr] * $ns}]
  set setup [expr {[$path_end margin] * $ns}]
  set period [expr {[$path_end target_clk_time] * $ns}]
  set capture_path [expr {[$path_end target_clk_delay] * $ns}]
  set uncertainty [expr {$period + $capture_path + $crpr - $setup - $required}]
  if {abs($capture_path - $capture) > 0.0001} {
    error "path compare: capture clock [format %.4f $capture_path] ns in the check of $what, [format %.4f $capture] ns at the flop"
  }

  set clock_to_q 0.0
  set cells 0.0
  set wires 0.0
  set stages 0
  set previous $launch
  set first [expr {!$from_port}]
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set step [expr {$time - $previous}]
    if {$first} {
      set clock_to_q $step
      set first 0
    } elseif {[get_property $pin direction] eq "input"} {
      set wires [expr {$wires + $step}]
    } else {
      set cells [expr {$cells + $step}]
      incr stages
    }
    if {[get_property $pin direction] eq "output" && [dict exists $::bare_drivers [get_full_name $pin]]} {
      error "path compare: [get_full_name $pin] on $what drives a net without parasitics"
    }
    set previous $time
  }
  set data [expr {$arrival - $launch}]
  if {abs($previous - $arrival) > 0.0001 || abs($clock_to_q + $cells + $wires - $data) > 0.0001} {
    error "path compare: the steps of $what do not add up to its arrival"
  }
  if {abs($required - $arrival - $slack) > 0.0001} {
    error "path compare: slack [format %.4f $slack] ns of $what is not required less arrival"
  }

  set tap [tap_of $copy]
  return [dict create copy [expr {$copy eq "" ? [input SLICE] : $copy}] start $prefix$start_name end $prefix$end_name \
    from_port $from_port slack $slack \
    tap_launch [pin_figure $tap arrival_max_rise] tap_capture [pin_figure $tap arrival_min_rise] \
    tap_slew [pin_figure $tap slew_max_rise] \
    launch $launch capture $capture crpr $crpr setup $setup uncertainty $uncertainty \
    data $data clock_to_q $clock_to_q cells $cells wires $wires stages $stages \
    setup_arc [expr {$data + $setup - $capture}]]
}

# The view's own figures: the minimum period of its clock pin, and the setup
# arc at a pin as the timer reads it at the slews of this session. The arc
# counts from the clock at the view's pin, so the clock's arrival there is
# taken off to compare it with the setup arc of a path inside the slice.
proc view_parts {start_name end_name} {
  if {[get_ports -quiet $start_name] eq ""} {
    set text [read [set channel [open [input_file VIEW]]]][close $channel]
    set periods [regexp -all -inline {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
    if {[llength $periods] != 2} {
      error "path compare: the view [input VIEW] gives no single minimum period"
    }
    set period [sdc_period]
    return [dict create copy u_slice start $start_name end $end_name from_port 0 \
      minimum_period [lindex $periods 1] margin [expr {$period - [lindex $periods 1]}]]
  }
  set path_end [single_path [get_ports $start_name] [get_pins u_slice/$start_name] "$start_name into the view"]
  set view_arc [expr {[$path_end margin] * 1e9}]
  set capture [expr {[$path_end target_clk_delay] * 1e9}]
  set data [expr {[$path_end data_arrival_time] * 1e9 - [get_property [lindex [get_property $path_end points] 0] arrival]}]
  return [dict create copy u_slice start $start_name end $end_name from_port 1 \
    view_arc $view_arc capture $capture setup_arc [expr {$data + $view_arc - $capture}] \
    pin_slew [pin_figure [get_pins u_slice/$start_name] slew_max_rise] \
    clock_slew [pin_figure [get_pins u_slice/clk] slew_max_rise]]
}

set rows {}
foreach pair $pairs {
  if {[llength $pair] != 2} {
    error "path compare: '$pair' in PATHS is not a startpoint and an endpoint"
  }
  foreach copy $copies {
    if {$context eq "view"} {
      lappend rows [view_parts {*}$pair]
    } elseif {$context eq "flat" && [get_ports -quiet [lindex $pair 0]] ne ""} {
      continue
    } else {
      lappend rows [path_parts $copy {*}$pair]
    }
  }
}

# Report
set report [open [input REPORT] w]
puts $report "Path compare, session $session, $context context, func, slow"
set inputs {LIBS SDC}
switch $context {
  slice { lappend inputs SLICE_NETLIST SLICE_SPEF }
  flat { lappend inputs SLICE_NETLIST SLICE_SPEF TOP_NETLIST TOP_SPEF }
  view { lappend inputs VIEW }
}
foreach name $inputs {
  puts $report [format "%-14s %s" [string tolower $name] [input $name]]
}
if {$context ne "view"} {
  puts $report "drivers without parasitics: $unannotated"
}
puts $report "worst setup slack of the session: [format %.4f $worst_slack] ns"
puts $report ""
puts $report "Times in ns. Launch and capture are the clock arrivals at the two flops,"
puts $report "counted from the clock's source, and the tap is the cell input behind the"
puts $report "slice's clk pin."
puts $report ""

if {$context eq "view"} {
  set fields {minimum_period margin view_arc capture setup_arc pin_slew clock_slew}
} else {
  set fields {slack tap_launch tap_capture tap_slew launch capture crpr setup uncertainty data clock_to_q cells wires setup_arc}
}
set figures [open [input FIGURES] w]
puts $figures [join [concat session copy start $fields stages] \t]
puts $report [format "%-12s %-10s %s" copy start [join [lmap field $fields {format %15s $field}] ""]]
foreach row $rows {
  set values [lmap field $fields {expr {[dict exists $row $field] ? [format %.4f [dict get $row $field]] : "-"}}]
  set label [expr {[dict get $row from_port] ? "port" : "register"}]
  puts $report [format "%-12s %-10s %s" [dict get $row copy] $label [join [lmap value $values {format %15s $value}] ""]]
  puts $figures [join [concat $session [dict get $row copy] [dict get $row start] $values \
    [expr {[dict exists $row stages] ? [dict get $row stages] : "-"}]] \t]
}
close $figures
puts $report ""

if {$context ne "view"} {
  foreach row $rows {
    set from [expr {[dict get $row from_port] ? [get_ports [dict get $row start]] : [get_cells [dict get $row start]]}]
    puts $report "Path [dict get $row start] -> [dict get $row end], [dict get $row stages] cells after the launch"
    puts $report [report_text report_checks -path_delay max -from $from -to [get_pins [dict get $row end]] \
      -format full_clock_expanded -fields {slew cap input_pins} -digits 4]
  }
}
close $report

foreach row $rows {
  if {$context eq "view"} {
    puts [format "path compare %s %s: %s" $session [dict get $row start] \
      [join [lmap field $fields {expr {[dict exists $row $field] ? "$field [format %.4f [dict get $row $field]]" : [continue]}}] ", "]]
  } else {
    puts [format "path compare %s %s %s: slack %.4f ns, launch %.4f, capture %.4f, CRPR %.4f, setup %.4f, data %.4f (cells %.4f, wires %.4f), tap slew %.4f; worst of the session %.4f" \
      $session [dict get $row copy] [dict get $row start] \
      {*}[lmap field {slack launch capture crpr setup data cells wires tap_slew} {dict get $row $field}] $worst_slack]
  }
}
