# Electrical and setup ECO on the routed top

source flow/lib/electrical_eco.tcl

set standing [open_eco_round]
set slew_margin 0
repair_design -cap_margin $capacitance_margin -slew_margin $slew_margin

# Setup repair on the extracted wires
# Sign-off read a pair-link path 0.27 ns worse than the flow's extraction
# did, so the ECO keeps 0.4 ns in hand.
set eco_setup_margin 0.4
repair_timing -setup -skip_pin_swap -skip_size_down -setup_margin $eco_setup_margin

close_eco_round $standing $filler_cells
