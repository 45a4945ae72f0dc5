# Inputs of the measurement scripts, all given by the environment. Each
# script names itself in report_name for its messages.

proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$::report_name: $name is not given"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [input $name]
  if {![file readable $path]} {
    error "$::report_name: $name names $path, which is not there"
  }
  return $path
}

# One row of a figures table, counted in misses when it fails. An empty
# passed gives a figure that is only reported.
set results {}
set misses 0
set result_widths {44 10}
proc result {name value limit passed} {
  if {$passed eq ""} {
    set verdict ""
  } elseif {$passed} {
    set verdict pass
  } else {
    set verdict FAIL
    incr ::misses
  }
  lassign $::result_widths name_width value_width
  lappend ::results [format "%-${name_width}s %${value_width}s %10s  %s" $name $value $limit $verdict]
}

# A SPEF from the estimate folder holds estimates, not extraction
proc spef_text {name} {
  set path [input $name]
  if {$::parasitics eq "estimate" && [string first [input ESTIMATE_DIR]/ $path] == 0} {
    return "$path (estimated from placement)"
  }
  return $path
}

# Both levels' netlists linked flat, each slice copy's SPEF under its
# instance, then the constraints. The port budgets count from the
# registers' mean clock arrival, which the constraints work out as they are
# read, so the wires must be there first. The standard cells come first
# among the libraries, ahead of the SRAMs. Returns the slice instances.
proc read_flat_design {} {
  foreach lib [input LIBS] {
    if {![file readable $lib]} {
      error "$::report_name: library $lib is not there"
    }
    read_liberty $lib
    if {![info exists ::cell_library]} {
      set ::cell_library [get_name [get_libs *]]
    }
  }
  read_verilog [input_file TOP_NETLIST]
  read_verilog [input_file SLICE_NETLIST]
  link_design [input TOP]

  set slices [lsort [lmap cell [get_cells -filter "ref_name == [input SLICE]" *] {get_full_name $cell}]]
  if {[llength $slices] == 0} {
    error "$::report_name: no instance of [input SLICE] in the top netlist"
  }

  read_spef [input_file TOP_SPEF]
  foreach slice $slices {
    read_spef -path $slice [input_file SLICE_SPEF]
  }
  set ::clock_tree_built 1
  read_sdc [input_file SDC]
  return $slices
}

# One level's netlist, libraries, SPEF and constraints, the tree built. The
# SPEF must be the design's own: the timer reads another design's with
# warnings only and times its wires as missing.
proc read_block_design {block} {
  foreach lib [input LIBS] {
    if {![file readable $lib]} {
      error "$::report_name: library $lib is not there"
    }
    read_liberty $lib
  }
  read_verilog [input_file NETLIST]
  link_design $block
  set channel [open [input_file SPEF]]
  set header [read $channel 2000]
  close $channel
  if {![regexp -line {^\*DESIGN "([^"]*)"} $header -> spef_design] || $spef_design ne $block} {
    error "$::report_name: [input SPEF] is no SPEF of $block"
  }
  read_spef [input_file SPEF]
  set ::clock_tree_built 1
  read_sdc [input_file SDC]
}
