# Agreement of the flow's timing with sign-off's on the same files
#
# Reads a sign-off run's path reports of one level, mode and corner
# (setup.rpt and hold.rpt), takes the worst path of each and the worst
# path from each port named in NAMED_FROM (from the setup report, or from
# the run's endpoint table where the report's few paths a group leave the
# port out), and times the same start and end in the layout tool with the
# same netlist, library, SPEF and constraints. Each path's two slacks must
# lie within TOLERANCE_PS.
#
# Environment: BLOCK, NETLIST, LIBS, SPEF, SDC, SIGNOFF_TIMING (the run's
# timing/MODE/CORNER folder), LABEL (level/mode/corner), NAMED_FROM
# (optional), TOLERANCE_PS, REPORT (tab-separated rows).

set report_name "path agreement"
source scripts/report_inputs.tcl

set tolerance [input TOLERANCE_PS]
set label [input LABEL]
set named_from [expr {[info exists ::env(NAMED_FROM)] ? $::env(NAMED_FROM) : ""}]

# Paths of one sign-off report: start, end pin, slack
proc signoff_paths {file} {
  if {![file readable $file]} {
    error "$::report_name: no sign-off report $file"
  }
  set text [read [set channel [open $file]]][close $channel]
  set paths {}
  foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    if {![regexp {^(\S+)} $block -> start]} {
      error "$::report_name: a path in $file has no startpoint"
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
      error "$::report_name: the path from $start in $file has no slack"
    }
    # The endpoint pin is the last pin before the data arrival time
    set end ""
    foreach line [split [string range $block 0 [string first "data arrival time" $block]] \n] {
      if {[regexp {[v^]\s+(\S+)\s+\(} $line -> pin]} {
        set end $pin
      }
    }
    if {$end eq ""} {
      error "$::report_name: the path from $start in $file has no endpoint pin"
    }
    lappend paths [list $start $end $slack]
  }
  if {[llength $paths] == 0} {
    error "$::report_name: $file holds no path"
  }
  return $paths
}

proc worst_of {paths} {
  return [lindex [lsort -real -index 2 $paths] 0]
}

# The layout tool's slack for the same start and end
proc flow_slack {start end kind} {
  set ports [get_ports -quiet $start]
  if {[llength $ports] > 0} {
    set from $ports
  } else {
    set from [get_cells -quiet $start]
    if {[llength $from] == 0} {
      error "$::report_name: no port or cell $start"
    }
  }
  set to [get_pins -quiet $end]
  if {[llength $to] == 0} {
    set to [get_ports -quiet $end]
  }
  if {[llength $to] == 0} {
    error "$::report_name: no pin or port $end"
  }
  set found [find_timing_paths -from $from -to $to -path_delay $kind -group_path_count 1]
  if {[llength $found] == 0} {
    error "$::report_name: no $kind path from $start to $end"
  }
  return [get_property [lindex $found 0] slack]
}

read_block_design [input BLOCK]

set folder [input SIGNOFF_TIMING]
set setup_paths [signoff_paths $folder/setup.rpt]
set hold_paths [signoff_paths $folder/hold.rpt]
set compared [list [list worst_setup max [worst_of $setup_paths]] [list worst_hold min [worst_of $hold_paths]]]
# Late-side paths from a port in sign-off's table of endpoints (sta.tsv):
# each row 'slack max CHECK 0 SLACK ENDPOINT STARTPOINT' gives an
# endpoint's worst slack of one check and where that path starts. The
# setup report holds only the worst few paths of each group, so a port
# whose paths all have more slack is found here.
proc table_paths {file port} {
  if {![file readable $file]} {
    error "$::report_name: no sign-off table $file"
  }
  set paths {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} {
      continue
    }
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
      close $channel
      error "$::report_name: a slack row of $file is not of seven fields: $line"
    }
    if {[lindex $fields 6] eq $port} {
      lappend paths [list $port [lindex $fields 5] [lindex $fields 4]]
    }
  }
  close $channel
  return $paths
}

foreach port $named_from {
  set from_port [lsearch -all -inline -index 0 -exact $setup_paths $port]
  if {[llength $from_port] == 0} {
    set from_port [table_paths $folder/sta.tsv $port]
  }
  if {[llength $from_port] == 0} {
    error "$::report_name: neither sign-off's setup report nor its endpoint table in $folder holds a path from $port"
  }
  lappend compared [list "from_$port" max [worst_of $from_port]]
}

set rows {}
set failed 0
foreach item $compared {
  lassign $item name kind path
  lassign $path start end signoff
  set flow [flow_slack $start $end $kind]
  set difference [expr {($flow - $signoff) * 1000.0}]
  set verdict [expr {abs($difference) <= $tolerance ? "agrees" : "differs"}]
  if {$verdict ne "agrees"} {
    set failed 1
  }
  lappend rows [join [list $label $name $start $end [format %.4f $signoff] [format %.4f $flow] [format %+.1f $difference] $verdict] \t]
  puts [format "path agreement: %s %s %s -> %s: sign-off %.4f ns, flow %.4f ns, %+.1f ps, %s" \
    $label $name $start $end $signoff $flow $difference $verdict]
}
set channel [open [input REPORT] w]
puts $channel [join $rows \n]
close $channel
if {$failed} {
  error "$::report_name: $label differs by more than $tolerance ps on some path"
}
