# Timing repair on the built tree, at the slow and fast corners
#
# Paths between the slices and the top split at the root, so almost the
# whole tree is uncommon to them and hold is fixed at the receiving end.

estimate_parasitics -placement
repair_design -cap_margin $capacitance_margin
repair_timing -setup -skip_pin_swap -skip_size_down -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
require_constrained

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
