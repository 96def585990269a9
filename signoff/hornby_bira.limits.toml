# Hornby-BIRA top level: limits from the specification
kind = "block"
kit = "asap7"

# twice the top level's own estimate of 5,000 cells
cells = 10000

[limits]
# 3% per rail at 1.25 times the peak workload, shared with bira_ra (0.4%)
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func", "ra_off"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# scan shift, and stuck-at capture at the shift clock
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "ra_off", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "tck"
modes = ["func", "ra_off", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.038]

# ingress channels
[[timing.port]]
name = ["in_valid", "in_data", "in_ready"]
modes = ["func", "ra_off", "shift", "capture"]
input_ns = [0.0, 0.812]
output_ns = [0.0, 0.812]

# fuse controller port
[[timing.port]]
name = ["fuse_valid", "fuse_data", "fuse_ready"]
modes = ["func", "ra_off", "shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# repair rings
[[timing.port]]
name = ["ring_data", "ring_shift", "ring_update"]
modes = ["func", "ra_off", "shift", "capture"]
output_ns = [0.0, 0.56]

# register port
[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]
modes = ["func", "ra_off", "shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# TAP
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "ra_off", "shift", "capture"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# scan chains
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "ra_off", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# uncontended ingress latency, pins to bank write, in clk cycles
[[goal]]
figure = "bench_ingress_latency_max"
max = 6

# longest analysis of one memory, fetch request to solution write, in clk cycles
[[goal]]
figure = "bench_memory_cycles_max"
max = 40

# sustained analysis rate: each engine clears a memory every 40 cycles
[[goal]]
figure = "engine_cycles_per_memory"
value = "bench_cycles_per_memory * bench_engines"
max = 40

# outline fixed at RTL freeze: 273.834 x 183.33 um, 1.49:1
[[goal]]
figure = "die_area_um2"
max = 50203
