# Sambre-BXID slice partition, scan shift mode

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Shift mode holds test_mode high.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en high, so every chain shifts.
set_case_analysis 1 [get_ports scan_en]

# Design rules
set_max_fanout 8 [current_design]

# Port loads and drivers
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::env(TIMING_VIEW_SDC)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
} else {
  # The partition's timing views are written with TIMING_VIEW_SDC set, because
  # the view writer would count the clock driver into every arc. The tap slew
  # of the top's tree stands in for it.
  set_input_transition 0.15 [get_ports clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets from the mean clock arrival
# With one corner loaded, as in sign-off and in the project's timing
# reports, each budget counts from the registers' mean clock arrival as a
# number. A reference register would be picked by each tool's own copy of
# the port budget procedure, and the two timers take that register's clock
# with different derates: on a scan output at fast they read 66 ps apart
# (path_agreement_2). With several corners loaded, as in the layout stages'
# repair, one number can't serve both, and the budgets count from the
# register nearest the mean at every corner. Before the tree both give the
# clock's ideal edge.
source /opt/signoff/sdc.tcl
if {[catch {mean_clock_arrival clk} core_arrival]} {
  if {![string match "*name one of the corners*" $core_arrival]} {
    error $core_arrival
  }
  set core [at_mean_arrival clk]
  set core_arrival 0.0
} else {
  set core [list -clock clk]
}
# An input's budget counts from the mean arrival, an output's up to it.

# Scan chains
set_input_delay {*}$core -max [expr {10.0 + $core_arrival}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {10.0 - $core_arrival}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min [expr {0.0 - $core_arrival}] [get_ports {scan_out[*]}]

# Reset
# In test mode rst_n comes straight from the top's pin. It is held inactive
# while the chains shift, and the top bounds its route.
set_input_delay {*}$core -max [expr {10.0 + $core_arrival}] [get_ports rst_n]
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] [get_ports rst_n]

# Functional ports
# They keep their functional budgets, so that every chain end and every port
# register stays constrained while the chains shift.
set inputs_45 [get_ports {hit0_valid hit0_data[*] hit1_valid hit1_data[*] row_in_valid[*]
  row_in_data[*] col_in_valid[*] col_in_data[*] crossing_number[*]}]
set_input_delay {*}$core -max [expr {4.5 + $core_arrival}] $inputs_45
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] $inputs_45
set inputs_40 [get_ports {cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_wdata[*]}]
set_input_delay {*}$core -max [expr {4.0 + $core_arrival}] $inputs_40
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] $inputs_40
set_input_delay {*}$core -max [expr {3.5 + $core_arrival}] [get_ports seg_ready]
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] [get_ports seg_ready]
set_input_delay {*}$core -max [expr {2.0 + $core_arrival}] [get_ports {slice_index[*]}]
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] [get_ports {slice_index[*]}]
set outputs_45 [get_ports {row_out_valid[*] row_out_data[*] col_out_valid[*] col_out_data[*]}]
set_output_delay {*}$core -max [expr {4.5 - $core_arrival}] $outputs_45
set_output_delay {*}$core -min [expr {0.0 - $core_arrival}] $outputs_45
set outputs_40 [get_ports {hit0_ready hit1_ready seg_valid seg_marker seg_data[*] cfg_req_ready
  cfg_rsp_valid cfg_rsp_error cfg_rsp_rdata[*] alert}]
set_output_delay {*}$core -max [expr {4.0 - $core_arrival}] $outputs_40
set_output_delay {*}$core -min [expr {0.0 - $core_arrival}] $outputs_40
