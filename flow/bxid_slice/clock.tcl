# Slice clock tree
#
# The tree is built to a fixed insertion delay from the clk pin to the
# registers at the slow corner, which the timing view reports and the
# top's H-tree is balanced against. After the tree is built, delay cells
# are put between the pin and the tree until its mean arrival reaches the
# target. Leaves drive at most eight sinks, the kit's fanout limit.

set clock_insertion_target 1.5
set clock_padding_cell sg13g2_dlygate4sd3_1
set clock_trim_cell sg13g2_buf_8
set clock_insertion_tolerance 0.04

clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean of the earliest and latest rising arrival at the register clock pins,
# at the slow corner
proc clock_insertion {} {
  set corner {}
  if {[llength [sta::corners]] > 1} {
    set corner {-corner slow}
  }
  sta::redirect_string_begin
  report_clock_latency -clock clk -digits 4 {*}$corner
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*([0-9.]+)\s+([0-9.]+)\s+latency\s*$} $text line earliest latest]} {
    error "no clock latency in: $text"
  }
  return [expr {($earliest + $latest) / 2.0}]
}

# Padding, coarse while far from the target and fine near it
set insertion [clock_insertion]
puts [format "clock: tree insertion %.3f ns" $insertion]
set padding 0
while {$insertion < $clock_insertion_target - $clock_insertion_tolerance} {
  set cell [expr {$clock_insertion_target - $insertion > 0.4 ? $clock_padding_cell : $clock_trim_cell}]
  insert_buffer -net [[port_net clk] getName] -buffer_cell $cell \
    -buffer_name clock_padding_$padding -net_name clock_padding_net_$padding
  incr padding
  estimate_parasitics -placement
  set previous $insertion
  set insertion [clock_insertion]
  puts [format "clock: %s added, insertion %.3f ns" $cell $insertion]
  if {$insertion - $previous < 0.01 || $padding > 8} {
    error "clock padding does not move the insertion delay ($insertion ns)"
  }
}
puts [format "clock: insertion %.3f ns with %d padding cells, target %.3f ns" \
  $insertion $padding $clock_insertion_target]

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Post-tree repair at both corners
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -min -digits 3
require_constrained
