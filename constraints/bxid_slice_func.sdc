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

# Hit streams from the router
set hit_inputs [get_ports {hit0_valid hit0_data[*] hit1_valid hit1_data[*]}]
set_input_delay {*}$core -max [expr {4.5 + $core_arrival}] $hit_inputs
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] $hit_inputs
set_output_delay {*}$core -max [expr {4.0 - $core_arrival}] [get_ports {hit0_ready hit1_ready}]
set_output_delay {*}$core -min [expr {0.0 - $core_arrival}] [get_ports {hit0_ready hit1_ready}]

# Overlap links to both neighbours
set link_inputs [get_ports {row_in_valid[*] row_in_data[*] col_in_valid[*] col_in_data[*]}]
set_input_delay {*}$core -max [expr {4.5 + $core_arrival}] $link_inputs
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] $link_inputs
set link_outputs [get_ports {row_out_valid[*] row_out_data[*] col_out_valid[*] col_out_data[*]}]
set_output_delay {*}$core -max [expr {4.5 - $core_arrival}] $link_outputs
set_output_delay {*}$core -min [expr {0.0 - $core_arrival}] $link_outputs

# Crossing number
set_input_delay {*}$core -max [expr {4.5 + $core_arrival}] [get_ports {crossing_number[*]}]
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] [get_ports {crossing_number[*]}]

# Segment stream
set_input_delay {*}$core -max [expr {3.5 + $core_arrival}] [get_ports seg_ready]
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] [get_ports seg_ready]
set seg_outputs [get_ports {seg_valid seg_marker seg_data[*]}]
set_output_delay {*}$core -max [expr {4.0 - $core_arrival}] $seg_outputs
set_output_delay {*}$core -min [expr {0.0 - $core_arrival}] $seg_outputs

# Configuration bus
set cfg_inputs [get_ports {cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_wdata[*]}]
set_input_delay {*}$core -max [expr {4.0 + $core_arrival}] $cfg_inputs
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] $cfg_inputs
set cfg_outputs [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_error cfg_rsp_rdata[*] alert}]
set_output_delay {*}$core -max [expr {4.0 - $core_arrival}] $cfg_outputs
set_output_delay {*}$core -min [expr {0.0 - $core_arrival}] $cfg_outputs

# Retimed reset and strap
# rst_n comes from a retiming flop of the top and is released on clk, so its
# recovery and removal are timed like data.
set static_inputs [get_ports {rst_n slice_index[*]}]
set_input_delay {*}$core -max [expr {2.0 + $core_arrival}] $static_inputs
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] $static_inputs

# Test ports
# They carry no data in this mode, but keep a loose budget so that the chain
# ends stay constrained while scan_en is free in the layout flow.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max [expr {3.0 + $core_arrival}] $test_inputs
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] $test_inputs
# Each chain ends on a lockup latch that opens on the falling edge, so a
# chain end leaves half a period late. The budget allows for that.
set_output_delay {*}$core -max [expr {1.5 - $core_arrival}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min [expr {0.0 - $core_arrival}] [get_ports {scan_out[*]}]
