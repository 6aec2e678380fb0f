# Huashan-SHP shaper, five-level derivative (FLOP_LEVELS = 5, thirteen SRAMs): limits from the specification
# Every figure but the cell ceiling is the 115 MHz grade's of the six-level block.
kind = "block"
kit = "ihp-sg13g2"
# Twice the derivative's own estimate of about 28,000 cells
cells = 56000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.04, 0.26]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.04, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.26]

# Capture with scan_en low: the tester clocks both domains at the shift rate (stuck-at patterns)
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.26]

[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dep_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 9.6]
output_ns = [0.0, 9.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_decision_interval_cycles"
max = 16

[[goal]]
figure = "bench_insert_interval_cycles"
max = 16

[[goal]]
figure = "bench_backlogged_connections"
min = 1024

[[goal]]
figure = "bench_gcra_violations"
max = 0

# The six-level block's outline and pins: 4:1, die 3497.28 x 892.08 um
[[goal]]
figure = "die_area_um2"
max = 3120000
