include = "signoff/bira_ra.limits.toml"
design = "designs/bira_ra.json"

# flow results
[files]
synth = "build/bira_ra/results/asap7/bira_ra/base/1_2_yosys.v"
odb = "build/bira_ra/results/asap7/bira_ra/base/6_final.odb"
gds = "build/bira_ra/results/asap7/bira_ra/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/bira_ra_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bira_ra_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bira_ra_capture.sdc"]

# port budgets derived from the top's, in the specification's section on partition port budgets
[[timing.port]]
name = ["in_valid", "in_data"]
input_ns = [0.0, 0.872]

[[timing.port]]
name = ["in_ready"]
output_ns = [0.0, 0.932]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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

# unused bits of the 32-bit register port
[[allow]]
what = "constant_output"
names = ["sts_rdata[24]", "sts_rdata[25]", "sts_rdata[26]", "sts_rdata[27]", "sts_rdata[28]", "sts_rdata[29]", "sts_rdata[30]", "sts_rdata[31]"]
reason = "no partition status register is wider than 24 bits, so the top byte of sts_rdata reads 0"

[[allow]]
what = "unread_input"
names = ["ctl_wdata[3]", "ctl_wdata[4]", "ctl_wdata[5]", "ctl_wdata[6]", "ctl_wdata[7]", "ctl_wdata[11]", "ctl_wdata[12]", "ctl_wdata[13]", "ctl_wdata[14]", "ctl_wdata[15]", "ctl_wdata[16]", "ctl_wdata[17]", "ctl_wdata[18]", "ctl_wdata[19]", "ctl_wdata[20]", "ctl_wdata[21]", "ctl_wdata[22]", "ctl_wdata[23]", "ctl_wdata[24]", "ctl_wdata[25]", "ctl_wdata[26]", "ctl_wdata[27]", "ctl_wdata[28]", "ctl_wdata[29]", "ctl_wdata[30]", "ctl_wdata[31]"]
reason = "the partition's writable fields take ctl_wdata bits 2:0 and 10:8 only (COMMAND, the rings of RANGE and the clear bits of RA_ERROR)"

# scan added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location in the layout; the RTL ties scan_out to 0 and leaves scan_in unread"

# peak window of the top level's workload run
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
