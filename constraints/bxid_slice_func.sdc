# Sambre-BXID slice partition, functional mode

# Core clock
create_clock -name clk -period 7.518 [get_ports clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Functional mode holds test_mode low.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Functional mode holds scan_en low. The layout flow sets SCAN_EN_FREE and
  # leaves it free, so that the shift paths also get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Hit streams from the router
set hit_inputs [get_ports {hit0_valid hit0_data[*] hit1_valid hit1_data[*]}]
set_input_delay {*}$core -max 4.5 $hit_inputs
set_input_delay {*}$core -min 0.0 $hit_inputs
set_output_delay {*}$core -max 4.0 [get_ports {hit0_ready hit1_ready}]
set_output_delay {*}$core -min 0.0 [get_ports {hit0_ready hit1_ready}]

# Overlap links to both neighbours
set link_inputs [get_ports {row_in_valid[*] row_in_data[*] col_in_valid[*] col_in_data[*]}]
set_input_delay {*}$core -max 4.5 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set link_outputs [get_ports {row_out_valid[*] row_out_data[*] col_out_valid[*] col_out_data[*]}]
set_output_delay {*}$core -max 4.5 $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# Crossing number
set_input_delay {*}$core -max 4.5 [get_ports {crossing_number[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {crossing_number[*]}]

# Segment stream
set_input_delay {*}$core -max 3.5 [get_ports seg_ready]
set_input_delay {*}$core -min 0.0 [get_ports seg_ready]
set seg_outputs [get_ports {seg_valid seg_marker seg_data[*]}]
set_output_delay {*}$core -max 4.0 $seg_outputs
set_output_delay {*}$core -min 0.0 $seg_outputs

# Configuration bus
set cfg_inputs [get_ports {cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_wdata[*]}]
set_input_delay {*}$core -max 4.0 $cfg_inputs
set_input_delay {*}$core -min 0.0 $cfg_inputs
set cfg_outputs [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_error cfg_rsp_rdata[*] alert}]
set_output_delay {*}$core -max 4.0 $cfg_outputs
set_output_delay {*}$core -min 0.0 $cfg_outputs

# Retimed reset and strap
# rst_n comes from a retiming flop of the top and is released on clk, so its
# recovery and removal are timed like data.
set static_inputs [get_ports {rst_n slice_index[*]}]
set_input_delay {*}$core -max 2.0 $static_inputs
set_input_delay {*}$core -min 0.0 $static_inputs

# Test ports
# They carry no data in this mode, but keep a loose budget so that the chain
# ends stay constrained while scan_en is free in the layout flow.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 3.0 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
# Each chain ends on a lockup latch that opens on the falling edge, so a
# chain end leaves half a period late. The budget allows for that.
set_output_delay {*}$core -max 1.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
