# Electrical repair and detailed placement

# Every port gets its own buffer beside the pin, as the top level expects
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
require_constrained
write_spare_map $::env(OUT_DIR)/$stage.spares.tsv
write_verilog -remove_cells {sg13g2_fill* sg13g2_decap*} $::env(OUT_DIR)/$stage.v
