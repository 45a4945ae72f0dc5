# Sambre-BXID slice partition: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
# Planned size corrected at RTL freeze: two fit lanes, the least that meets the
# throughput, give about 60,000 cells. The ceiling is twice that.
cells = 120000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Outline from the frozen RTL at 54% utilization: 1,618.56 x 1,546.02 um
[[goal]]
figure = "die_area_um2"
max = 2502327
