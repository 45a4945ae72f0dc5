# Setup repair on the placement, then legal positions

repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
