kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# SPEED GRADE
# clk_acq at 125 MHz (one gigasample per second at eight samples a beat); the display clock, the scan shift clock,
# the port budgets in ns and the outline stay those of the 100 MHz block

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_acq"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_disp"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "clk_acq"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_disp"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# RECORD INPUT
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

# READOUT
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.7]

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_stall_cycles"
max = 0

[[goal]]
figure = "bench_sustained_columns"
min = 2048

# OUTLINE
# Bounding box of the L at the starting utilization of 53%
[[goal]]
figure = "die_area_um2"
max = 7565000
