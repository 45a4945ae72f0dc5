# Checks of the placed top: constraints, slice placement and supplies

source flow/lib/common.tcl
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(STAGE_INPUT)
read_timing_views

set failures {}

# Constraints
# Every name in the constraints must match, and the timer must find no
# unconstrained endpoint, missing delay or clock conflict.
utl::redirectStringBegin
read_sdc $::env(SDC)
set messages [utl::redirectStringEnd]
puts $messages
foreach line [split $messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "constraints: $line"
  }
}
utl::redirectStringBegin
check_setup -verbose
set messages [utl::redirectStringEnd]
puts $messages
foreach line [split $messages "\n"] {
  if {[regexp -nocase {^warning|^error} $line]} {
    lappend failures "constraints: $line"
  }
}

# Slices
set planned {u_slice0 R0 u_slice1 MY u_slice2 R180 u_slice3 MX}
set core [[block] getCoreArea]
set boxes {}
foreach {name orientation} $planned {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "slices: $name is missing"
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    lappend failures "slices: $name stands in [$inst getOrient], planned $orientation"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "slices: $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "slices: $name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "slices: $name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# Channels
set south_west [[block] findInst u_slice0]
set north_east [[block] findInst u_slice2]
set channel_x [microns [expr {[[$north_east getBBox] xMin] - [[$south_west getBBox] xMax]}]]
set channel_y [microns [expr {[[$north_east getBBox] yMin] - [[$south_west getBBox] yMax]}]]
if {$channel_x > 60.0 || $channel_y > 60.0} {
  lappend failures [format "slices: channels of %.2f and %.2f um exceed 60 um" $channel_x $channel_y]
}

# Supplies
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend failures "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supplies: $net grid: $message"
  }
}

set report [open $::env(CHECK_REPORT).tmp w]
foreach failure $failures {
  puts $report $failure
}
puts $report [format "channels %.2f %.2f um" $channel_x $channel_y]
close $report
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] checks failed"
}
file rename -force $::env(CHECK_REPORT).tmp $::env(CHECK_REPORT)
puts "checks passed"
