# Final netlist with supply pins, for the chip's LVS and power-aware tools

read_db $::env(STAGE_INPUT)
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill* sg13g2_decap*} $::env(NETLIST)
