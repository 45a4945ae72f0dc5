# Sambre-BXID top level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"

# Clocks by mode
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 15.037
uncertainty_ns = [0.05, 0.2]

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

# Port budgets in functional mode
[[timing.port]]
name = ["hit0_*", "hit1_*"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "crossing_number"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axi_phase"
modes = ["func"]
output_ns = [0.0, 3.0]
load_ff = 20

# Throughput and latency from the testbench
[[goal]]
figure = "bench_fit_interval_cycles"
max = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 88

# Outline at RTL freeze: four slices, channels of at most 60 um, 3,598.56 um square
[[goal]]
figure = "die_area_um2"
max = 12949635
