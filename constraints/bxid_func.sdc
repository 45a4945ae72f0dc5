# Sambre-BXID top level, functional mode

# Core clock
create_clock -name clk -period 7.518 [get_ports clk]

# AXI clock
# axi_clk is clk divided by two at the clock root. It is defined on the output of
# the divider's clock buffer, one gate after the register, because the tree
# builder fails on a generated clock placed on a register output.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
  [get_pins u_clock_root.u_divider_buffer.u_cell/X]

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
# Functional mode holds test_mode low, so the clock select passes the divided
# clock and every reset comes from its synchroniser.
set_case_analysis 0 [get_ports test_mode]
# The timer keeps clk on the select's output despite the constant select, so
# the test arc is cut by hand to leave axi_clk alone on the AXI registers.
set_disable_timing -from A1 -to X [get_cells u_clock_root.u_axi_clock_select.u_cell]
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Functional mode holds scan_en low. The layout flow sets SCAN_EN_FREE and
  # leaves it free, so that the shift paths also get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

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
# axi_clk is divided at the clock root, and the timer counts its port
# delays from the divider's output, not from the clock's edge, so a mean
# arrival counted from the edge would hold the divider twice (the AXI
# outputs' hold read 0.37 ns short at slow, budget_timing_top_1). Its ports
# keep the register nearest the mean.
set axi [at_mean_arrival axi_clk]
set axi_arrival 0.0
# An input's budget counts from the mean arrival, an output's up to it.

# Hit streams, south edge
set hit_inputs [get_ports {hit0_valid hit0_data[*] hit1_valid hit1_data[*]}]
set_input_delay {*}$core -max [expr {4.9 + $core_arrival}] $hit_inputs
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] $hit_inputs
set hit_outputs [get_ports {hit0_ready hit1_ready}]
set_output_delay {*}$core -max [expr {4.9 - $core_arrival}] $hit_outputs
set_output_delay {*}$core -min [expr {0.0 - $core_arrival}] $hit_outputs

# Crossing number, west edge
set_input_delay {*}$core -max [expr {3.4 + $core_arrival}] [get_ports {crossing_number[*]}]
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] [get_ports {crossing_number[*]}]

# Segment stream, north edge
set_input_delay {*}$core -max [expr {3.0 + $core_arrival}] [get_ports seg_ready]
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] [get_ports seg_ready]
set seg_outputs [get_ports {seg_valid seg_data[*]}]
set_output_delay {*}$core -max [expr {3.0 - $core_arrival}] $seg_outputs
set_output_delay {*}$core -min [expr {0.0 - $core_arrival}] $seg_outputs

# AXI phase, west edge
set_output_delay {*}$core -max [expr {3.0 - $core_arrival}] [get_ports axi_phase]
set_output_delay {*}$core -min [expr {0.0 - $core_arrival}] [get_ports axi_phase]

# AXI4-Lite slave and interrupt, west edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$axi -max [expr {6.8 + $axi_arrival}] $axi_inputs
set_input_delay {*}$axi -min [expr {0.0 + $axi_arrival}] $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
  s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_output_delay {*}$axi -max [expr {6.8 - $axi_arrival}] $axi_outputs
set_output_delay {*}$axi -min [expr {0.0 - $axi_arrival}] $axi_outputs

# Test ports, east edge
# They carry no data in this mode, but keep a loose budget so that the chain
# ends stay constrained while scan_en is free in the layout flow.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max [expr {1.0 + $core_arrival}] $test_inputs
set_input_delay {*}$core -min [expr {0.0 + $core_arrival}] $test_inputs
# The slices' chains end on falling-edge lockup latches, so their scan
# outputs leave half a period late. The budget allows for that.
set_output_delay {*}$core -max [expr {1.0 - $core_arrival}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min [expr {0.0 - $core_arrival}] [get_ports {scan_out[*]}]

# Asynchronous resets, west edge
# Their input delays count from the clock edge, not from a register's
# arrival, so that the bound below stays a bound on the route alone. Both
# count from clk, whose edge comes straight from its pin: counted from
# axi_clk, the static timer started axi_rst_n at the divided clock's
# propagated edge, 1.06 ns late at slow, while the layout tool started it
# at zero, so the flow's repair did not see the path that sign-off read
# worst (kit_timing_top_1).
set_input_delay -clock clk 0.0 [get_ports {rst_n axi_rst_n}]
# rst_n and axi_rst_n are asynchronous and reach only the reset synchronisers
# and their retiming flops: the core's and the divider's at the clock root,
# and the AXI domain's beside the AXI registers. The bound keeps the routes
# from the pins short, and removal is covered by the synchronisers. It ends
# at the registers because the test-mode reset selects stop the pins' other
# paths in this mode.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] \
  -to [all_registers -async_pins]
# The resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
