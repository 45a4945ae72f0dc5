# Electrical and setup ECO on the routed top

source flow/lib/electrical_eco.tcl

set standing [open_eco_round]
# Sign-off's slow corner counts 12% more capacitance than this extraction.
# The eastern slices' configuration nets run 3 mm along the horizontal
# channel on repair's own buffers, and at sign-off 13 pins on them came out
# up to 21% over the slew limit (top_route_43), so the repair keeps 15% of
# slew in hand.
set slew_margin 15
repair_design -cap_margin $capacitance_margin -slew_margin $slew_margin
report_check_types -max_capacitance -max_slew -violators

# Setup repair on the extracted wires
# Sign-off read a pair-link path 0.27 ns worse than the flow's extraction
# did, so the ECO keeps 0.4 ns in hand.
set eco_setup_margin 0.4
repair_timing -setup -skip_pin_swap -skip_size_down -setup_margin $eco_setup_margin

close_eco_round $standing $filler_cells
