# Scan flops and clock gate test enables
#
# This comes before the power grid, while the flops are unplaced.

swap_scan_flops $scan_twins $scan_enable
join_clock_gate_test_enables $clock_gate_cell $scan_enable
