# Read-back of a handed-off netlist, and of its SPEF, in a fresh session

set block $::env(BLOCK)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
set netlist [file tail $::env(NETLIST)]
if {[catch {link_design $block} message] || ![sta::network_is_linked]} {
  puts "handoff netlist $block: FAIL, $netlist not linked: $message"
  if {[info exists ::env(SPEF)]} {
    puts "handoff spef $block: FAIL, not read, since the netlist did not link"
  }
  exit
}

# The link makes a black box of any instance whose master is in no library
# and no module of the netlist, and goes on with a warning only.
set instances 0
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr instances
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend black_boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
set verdict [expr {[llength $black_boxes] == 0 ? "PASS" : "FAIL"}]
puts "handoff netlist $block: $verdict, $netlist linked, $instances instances, [llength $black_boxes] without a library cell"
foreach name [lrange $black_boxes 0 9] {
  puts "  black box: $name"
}

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found ([0-9]+) unannotated drivers} $text - unannotated]} {
    error "no annotation count in: $text"
  }

  # A driver whose net reaches no load has no wire to annotate.
  set open_outputs 0
  set missing {}
  foreach line [lrange [split [string trim $text] \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    # A port's net goes by the port's name; the timer takes no port in
    # get_nets -of_objects.
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "unparsed line of the annotation report: $line"
    }
    set loads {}
    if {$net ne "" && $net ne "NULL"} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads] == 0} {
      incr open_outputs
    } else {
      lappend missing $name
    }
  }
  if {$unannotated != $open_outputs + [llength $missing]} {
    error "counted [expr {$open_outputs + [llength $missing]}] of $unannotated unannotated drivers"
  }
  set verdict [expr {[llength $missing] == 0 ? "PASS" : "FAIL"}]
  puts "handoff spef $block: $verdict, [llength $missing] unannotated nets with loads, $open_outputs drivers without a load ([file tail $::env(SPEF)])"
  foreach name [lrange $missing 0 9] {
    puts "  unannotated: $name"
  }
}
