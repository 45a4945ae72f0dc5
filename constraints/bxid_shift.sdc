# Sambre-BXID top level, scan shift mode

# Shift clock
# In shift mode the test clock select drives the AXI registers from clk, so
# one clock reaches every register.
create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  # Before the tree, each slice's clock pin leads the top's registers by the
  # 1.5 ns of tree inside the slice, which its timing view already counts.
  # The top's tree is built to the same offset.
  set_clock_latency -1.5 [get_pins {u_slice0/clk u_slice1/clk u_slice2/clk u_slice3/clk}]
}

# Test controls
# Shift mode holds test_mode high, which selects clk for the AXI registers and
# takes every reset straight from its pin.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en high, so every chain shifts.
set_case_analysis 1 [get_ports scan_en]

# Design rules
set_max_fanout 8 [current_design]

# Port loads and drivers
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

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
# with different derates: on the slice's scan output at fast they read
# 66 ps apart (path_agreement_2). With several corners loaded, as in the
# layout stages' repair, one number can't serve both, and the budgets count
# from the register nearest the mean at every corner. Before the tree both
# give the clock's ideal edge.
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

# Scan chains, east edge
set_input_delay {*}$core -max [expr {10.0 + $core_arrival}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] [get_ports {scan_in[*]}]
set_output_delay {*}$core -max [expr {10.0 - $core_arrival}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min [expr {0.0 - $core_arrival}] [get_ports {scan_out[*]}]

# Functional ports
# They keep their functional budgets, now against clk, so that every chain
# end and every port register stays constrained while the chains shift.
set inputs_49 [get_ports {hit0_valid hit0_data[*] hit1_valid hit1_data[*]}]
set_input_delay {*}$core -max [expr {4.9 + $core_arrival}] $inputs_49
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] $inputs_49
set_output_delay {*}$core -max [expr {4.9 - $core_arrival}] [get_ports {hit0_ready hit1_ready}]
set_output_delay {*}$core -min [expr {0.0 - $core_arrival}] [get_ports {hit0_ready hit1_ready}]
set_input_delay {*}$core -max [expr {3.4 + $core_arrival}] [get_ports {crossing_number[*]}]
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] [get_ports {crossing_number[*]}]
set_input_delay {*}$core -max [expr {3.0 + $core_arrival}] [get_ports seg_ready]
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] [get_ports seg_ready]
set outputs_30 [get_ports {seg_valid seg_data[*] axi_phase}]
set_output_delay {*}$core -max [expr {3.0 - $core_arrival}] $outputs_30
set_output_delay {*}$core -min [expr {0.0 - $core_arrival}] $outputs_30
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$core -max [expr {6.8 + $core_arrival}] $axi_inputs
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
  s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_output_delay {*}$core -max [expr {6.8 - $core_arrival}] $axi_outputs
set_output_delay {*}$core -min [expr {0.0 - $core_arrival}] $axi_outputs

# Asynchronous resets, west edge
# Their input delays count from the clock edge, not from a register's
# arrival, so that the bound below stays a bound on the route alone.
set_input_delay -clock clk 0.0 [get_ports {rst_n axi_rst_n}]
# In test mode rst_n and axi_rst_n reach every register's reset through the
# test-mode selects and are held inactive while the chains shift. The bound
# covers the reset trees of the top and the slices within a quarter period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# The resets have no hold relation to the shift clock.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
