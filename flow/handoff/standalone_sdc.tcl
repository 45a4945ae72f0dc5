# Standalone constraints of one level, mode and corner, for the hand-off
#
# Runs in openroad, the tool that sign-off times with, and loads the level
# as sign-off does: the routed DEF, this corner's Liberty and SPEF alone,
# the tree built. The project's constraints are read in that session, so
# the port budget helper works out the same arrivals as in sign-off, and a
# copy of the constraints is written with those numbers in place of the
# helper. The copy keeps the project's lines, groups and comments, which a
# chip team can read against the project's file. write_sdc would give one
# line a port and pin, with no comments.
#
# Environment: BLOCK, LEFS (technology first), DEF, LIBS (standard cells
# first), SPEF, SDC, CORNER, OUT.

foreach name {BLOCK LEFS DEF LIBS SPEF SDC CORNER OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "standalone sdc: $name is not given"
  }
}

# Level as sign-off loads it
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
if {[$block getName] ne $::env(BLOCK)} {
  error "standalone sdc: $::env(DEF) holds [$block getName], not $::env(BLOCK)"
}
# Sign-off renames escaped slashes to plain ones before it reads the SPEF,
# whose divider is |, so that both name the flat instances alike.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# Project constraints, as sign-off reads them
foreach name {SCAN_EN_FREE TIMING_VIEW_SDC} {
  unset -nocomplain ::env($name)
}
set ::clock_tree_built 1
uplevel #0 [list source $::env(SDC)]

# Budget variables
# {*}$NAME stands for a clock and its reference, and $NAME in a budget's
# expr for an arrival. Every one must hold what one corner gives: a clock
# with or without a reference pin, and a number.
proc clock_words {name} {
  if {![info exists ::$name]} {
    error "standalone sdc: the constraints set no $name"
  }
  set words [set ::$name]
  if {[lindex $words 0] ne "-clock" || [llength $words] ni {2 4}} {
    error "standalone sdc: $name holds '$words', not a clock and its reference"
  }
  set text "-clock [lindex $words 1]"
  if {[llength $words] == 4} {
    if {[lindex $words 2] ne "-reference_pin"} {
      error "standalone sdc: $name holds '$words'"
    }
    append text " -reference_pin \[get_pins {[get_full_name [lindex $words 3]]}\]"
    dict set ::reference_pins [lindex $words 1] [get_full_name [lindex $words 3]]
  }
  return $text
}

proc budget {base sign name} {
  if {![info exists ::$name] || ![string is double -strict [set ::$name]]} {
    error "standalone sdc: the constraints set no number $name"
  }
  set value [format %.6f [expr "$base $sign [set ::$name]"]]
  if {[string first . $value] >= 0} {
    set value [string trimright [string trimright $value 0] .]
  }
  return [expr {$value in {"" "-0"} ? "0" : $value}]
}

# Text of one file, with the conditions decided as sign-off decides them
set ::arrival_variables {}
set ::reference_pins {}

proc commands_of {text} {
  set commands {}
  set command ""
  foreach line [split [string trimright $text \n] \n] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
      lappend commands $line
      continue
    }
    append command $line \n
    if {[info complete $command]} {
      lappend commands [string trimright $command \n]
      set command ""
    }
  }
  if {$command ne ""} {
    error "standalone sdc: an unfinished command at the end: $command"
  }
  return $commands
}

proc dedent {text} {
  set lines {}
  foreach line [split [string trim $text \n] \n] {
    regsub {^  } $line {} line
    lappend lines $line
  }
  return [join $lines \n]
}

proc standalone {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [rewrite [commands_of $text] [file dirname $file]]
}

proc rewrite {commands folder} {
  set out {}
  set skip_helper 0
  foreach command $commands {
    if {[regexp {^\s*(#|$)} $command]} {
      lappend out $command
      continue
    }
    set words [string trim $command]

    # Helper and its arrivals
    if {[regexp {^source\s+\S*sdc\.tcl$} $words]} {
      # The paragraph above explains the helper: a note on the numbers
      # takes its place.
      while {[llength $out] && [string match #* [lindex $out end]]} {
        set out [lrange $out 0 end-1]
      }
      lappend out {*}[budget_note]
      set skip_helper 1
      continue
    }
    if {$skip_helper && [string match {if *mean_clock_arrival*} $words]} {
      set skip_helper 0
      continue
    }
    if {[regexp {^set\s+(\w+)\s+(\[at_mean_arrival\s+\w+\]|[-0-9.]+)$} $words -> name]} {
      lappend ::arrival_variables $name
      continue
    }

    # A mode that takes another's constraints
    if {[regexp {^source\s+\[file join \[file dirname \[info script\]\] (\S+)\]$} $words -> other]} {
      lappend out "# Constraints of [file rootname $other] at this corner, then this mode's changes"
      lappend out {*}[split [standalone [file join $folder $other]] \n]
      continue
    }

    # Conditions, decided in this session as in sign-off's
    if {[string match "if *" $words]} {
      if {[llength $words] ni {3 5} || ([llength $words] == 5 && [lindex $words 3] ne "else")} {
        error "standalone sdc: no plain if-else: $words"
      }
      set condition [lindex $words 1]
      if {[regexp {mean_clock_arrival|at_mean_arrival|catch} $condition]} {
        error "standalone sdc: a condition on the helper outside its block: $condition"
      }
      if {[uplevel #0 [list expr $condition]]} {
        set body [lindex $words 2]
      } elseif {[llength $words] == 5} {
        set body [lindex $words 4]
      } else {
        continue
      }
      lappend out {*}[split [rewrite [commands_of [dedent $body]] $folder] \n]
      continue
    }

    # Budgets as numbers
    set line $command
    while {[regexp {\{\*\}\$(\w+)} $line -> name]} {
      set line [string map [list "{*}\$$name" [clock_words $name]] $line]
    }
    while {[regexp {\[expr \{(-?[0-9.]+) ([-+]) \$(\w+)\}\]} $line match base sign name]} {
      set line [string map [list $match [budget $base $sign $name]] $line]
    }
    lappend out {*}[split $line \n]
  }
  return [join $out \n]
}

proc budget_note {} {
  set note {}
  lappend note "# Port budgets"
  lappend note "# Each budget of clk counts from the mean clock arrival at this level's"
  lappend note "# registers, [format %.6f $::core_arrival] ns at the $::env(CORNER) corner as sign-off works it out with"
  lappend note "# this corner alone loaded. The number is already added to every input"
  lappend note "# delay and taken from every output delay below, so no procedure is needed."
  if {[info exists ::axi]} {
    lappend note "# The budgets of axi_clk count from the clock arrival at the register that"
    lappend note "# sign-off chose at this corner (-reference_pin), for the reason below."
  }
  return $note
}

set text [standalone $::env(SDC)]

# Anything that still needs the helper, a variable of it or the environment
foreach name $::arrival_variables {
  if {[regexp "\\\$$name\\M" $text]} {
    error "standalone sdc: \$$name is still read in the written constraints"
  }
}
foreach pattern {{^\s*source\s} mean_clock_arrival at_mean_arrival ::env info\s+exists clock_tree_built
                 {\{\*\}} {\[expr\s} {^\s*(proc|if)\s}} {
  foreach line [split $text \n] {
    if {![string match #* [string trim $line]] && [regexp $pattern $line]} {
      error "standalone sdc: the written constraints still hold '$line'"
    }
  }
}

# Sign-off's analysis mode
set analysis {
# Sign-off times on-chip variation, which also gives the credit for clock
# reconvergence. It checks recovery, removal and clock gating too, which
# are settings of the timer, not of the constraints.
set_operating_conditions -analysis_type on_chip_variation}
set derates [regexp -all -inline -indices -line {^set_timing_derate .*$} $text]
if {![llength $derates]} {
  error "standalone sdc: no derates in $::env(SDC)"
}
set end [lindex $derates end 1]
set text [string replace $text $end $end "[string index $text $end]$analysis"]

set channel [open $::env(OUT) w]
puts $channel "# Generated by flow/handoff/standalone_sdc.tcl (make handoff) from $::env(SDC) at the $::env(CORNER) corner"
puts $channel $text
close $channel
puts "standalone sdc $::env(BLOCK) [file tail $::env(SDC)] $::env(CORNER): clk [format %.6f $::core_arrival] ns, references {$::reference_pins}, written to $::env(OUT)"
