# Timing view of a hardened block at one corner, and its LEF abstract.
# One corner per session: with several loaded, every view would take the
# slow corner's clock-to-output and hide hold misses at the top.

source flow/lib/common.tcl

set corner $::env(CORNER)
set views $::env(OUT_DIR)/views
file mkdir $views

# A routed block is timed with its tree and extracted wires, a placed one
# with ideal clocks and estimates.
set ::env(TIMING_VIEW_SDC) 1
set spef [env_or SPEF ""]
if {$spef ne ""} {
  set ::clock_tree_built 1
}
load_design $::env(STAGE_INPUT)
if {$spef ne ""} {
  read_spef $spef
} elseif {[llength [[block] getTrackGrids]] > 0} {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(BLOCK)_$corner $views/$::env(BLOCK)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(BLOCK).lef
}
