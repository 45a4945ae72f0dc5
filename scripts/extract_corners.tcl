# Extraction of a routed layout at sign-off's three RC corners
#
# Runs in openroad, the tool that sign-off extracts with, on the routed
# DEF. The layout tool's own extraction read 5% more capacitance on the
# slice (median 6.5% a net, from 2% less to 22% more), with or without
# its coupling, context and resistance options, so timing after routing
# reads this extraction instead.
#
# The kit's pattern rules hold one nominal model. The maximum and minimum
# RC corners are its capacitance times 1.12 and 0.88, which each corner's
# SPEF carries in its capacitance unit, as sign-off's do. The cut
# resistances are the kit's technology LEF values.
#
# Environment: DEF, LEFS (technology first), RCX_RULES, OUT (file prefix;
# writes OUT_slow.spef, OUT_typ.spef, OUT_fast.spef and OUT.txt).

foreach name {DEF LEFS RCX_RULES OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "extract_corners: $name is not given"
    exit 1
  }
}
foreach file [concat $::env(DEF) $::env(LEFS) $::env(RCX_RULES)] {
  if {![file readable $file]} {
    puts stderr "extract_corners: $file is not there"
    exit 1
  }
}

set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_scales {slow 1.12 typ 1 fast 0.88}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Under a kept module the names may carry escaped slashes; the timer reads
# them in the plain form, as sign-off does.
foreach one [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$one getName] / plain]} {
    $one rename $plain
  }
}

dict for {layer ohms} $cut_resistances {
  set found [[ord::get_db_tech] findLayer $layer]
  if {$found eq "NULL"} {
    puts stderr "extract_corners: no layer $layer"
    exit 1
  }
  $found setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set raw $::env(OUT)_raw.spef
write_spef $raw

# One SPEF per corner, the capacitance unit scaled. The names keep their
# slashes as plain characters of flat names, so the hierarchy divider
# becomes '|', as in sign-off's files.
set summary [open $::env(OUT).txt w]
dict for {corner scale} $corner_scales {
  set in [open $raw r]
  set out [open $::env(OUT)_$corner.spef.tmp w]
  set scaled 0
  set divided 0
  while {[gets $in line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    } elseif {!$divided && $line eq "*DIVIDER /"} {
      set line "*DIVIDER |"
      set divided 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$scaled || !$divided} {
    puts stderr "extract_corners: no '*C_UNIT 1 PF' or '*DIVIDER /' line in $raw"
    exit 1
  }
  file rename -force $::env(OUT)_$corner.spef.tmp $::env(OUT)_$corner.spef
  puts $summary "$corner capacitance_scale $scale"
}
file delete $raw
puts $summary "nets [llength [$block getNets]]"
close $summary
puts "extract_corners: wrote $::env(OUT)_slow.spef, _typ.spef and _fast.spef"
