include = ["signoff/hornby_bira.limits.toml", "signoff/hornby_bira.sources.toml"]
design = "design.json"

# flow results
[files]
synth = "build/hornby_bira/results/asap7/hornby_bira/base/1_2_yosys.v"
odb = "build/hornby_bira/results/asap7/hornby_bira/base/6_final.odb"
gds = "build/hornby_bira/results/asap7/hornby_bira/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/hornby_bira_func.sdc"]

[[mode]]
name = "ra_off"
sdc = ["constraints/hornby_bira_ra_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hornby_bira_shift.sdc"]

# hardened partition, with the views written from its newest database
[[macro]]
name = "bira_ra"
lef = "build/hornby_bira/ra_views/bira_ra.lef"
gds = "build/bira_ra/results/asap7/bira_ra/base/6_final.gds"
lib = { slow = "build/hornby_bira/ra_views/bira_ra_slow.lib", fast = "build/hornby_bira/ra_views/bira_ra_fast.lib", typical = "build/hornby_bira/ra_views/bira_ra_typical.lib" }

# SRAM macros of the kit, with behavioural models for simulation
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# peak window of the workload run
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# coverage exclusions
[[coverage.exclude]]
module = "bira_compress"
text = ["default: begin"]
reason = "state is reset to IDLE and only loaded with the five named codes, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "bira_engine"
text = ["default: next_phase = IDLE;"]
reason = "phase is reset to IDLE and only loaded from next_phase, which always holds one of the six named codes, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "bira_tap_clk"
text = ["default: begin"]
reason = "state is reset to IDLE and only loaded with the three named codes, so code 3 never occurs"
