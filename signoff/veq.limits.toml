# Oloron-VEQ equalizer block, limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized logic cells: 1.5 x 44,000 = 66,000, twice the planned 33,000
cells = 44000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, functional and scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Config clock, functional and scan shift
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Any other clock
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.22]

# West symbol input
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 2.9]

# East equalized output
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 2.9]

# Register port on the config clock
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SRAM BIST port on the core clock
[[timing.port]]
name = ["bist_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Every port in scan shift, against the 40 ns test clocks
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every other port, and drivers and loads in both modes
[[timing.port]]
name = ["*"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained workload of the testbench
[[goal]]
figure = "bench_symbols_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 13

# Outline at RTL freeze: 54% starting utilization, 2:1, 1848.00 x 924.00 um
[[goal]]
figure = "die_area_um2"
max = 1707600
