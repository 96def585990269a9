# Hornby-BIRA analysis partition: limits from the specification
kind = "block"
kit = "asap7"

# twice the partition's own estimate of 43,000 cells
cells = 86000

[limits]
# 3% per rail at 1.25 times the peak workload, shared with the top level (2.0%)
ir_drop_pct = 0.4

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_256x34 = 1.2

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# scan shift, and stuck-at capture at the shift clock
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]
