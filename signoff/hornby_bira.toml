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

[[mode]]
name = "capture"
sdc = ["constraints/hornby_bira_capture.sdc"]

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

# scan added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped and stitched by location in the layout, and its chains end on an AND with test_mode; the RTL ties scan_out[18:16] to 0 and leaves scan_in[18:16] unread"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.bridge_toggle", "u_cfg_clk.bridge_ack_toggle", "u_tap.fuse_toggle", "u_tap_clk.fuse_ack_toggle"]
reason = "request and acknowledge toggles of the register bridge and of the TAP image access, each into a two-flop synchronizer in the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.iso_flop", "u_cfg.ra_reset_flop"]
reason = "ISO and RA_RESET enter clk through two-flop synchronizers that the clk reset sets to 1, so the clamps, ready and the partition reset follow from one clk edge (review R4)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_reset.third"]
to = ["u_cfg_clk.u_cfg_reset_sync.stage*"]
reason = "the register port logic reset enters clk as a level through a two-flop synchronizer, so the clk side ignores the request toggle while cfg_clk is in reset and for four cycles after (review D1)"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.bridge_write", "u_cfg.bridge_index", "u_cfg.bridge_wdata"]
gated_by = ["u_cfg.bridge_toggle"]
reason = "request fields are loaded only at launch and held until the acknowledge returns, and clk captures them only when the synchronized request toggle starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_clk.bridge_rdata"]
gated_by = ["u_cfg_clk.bridge_ack_toggle"]
reason = "read data changes only in a clk edge that flips the acknowledge toggle, at the end of an access or, with 0, where a reset answers a pending one. cfg_clk captures it only when the synchronized acknowledge ends a pending access, and the toggle does not flip again before the next request"

[[crossing]]
scheme = "qualified"
from = ["u_tap.fuse_write", "u_tap.fuse_addr", "u_tap.fuse_wdata"]
gated_by = ["u_tap.fuse_toggle"]
reason = "image access fields are loaded in Update-DR only while no access is pending, and clk captures them only when the synchronized request toggle starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_tap_clk.fuse_rdata"]
gated_by = ["u_tap_clk.fuse_ack_toggle"]
reason = "the image word changes only in a clk edge that flips the acknowledge toggle, at the end of an access or, with 0, where a clk reset answers a pending one, and is cleared while rst_n and the TAP reset are both asserted, as at power-on, when trst_n holds the TAP in Test-Logic-Reset and the TAP needs three TCK edges after its release before a Capture-DR. Capture-DR takes it only when the synchronized acknowledge shows no access pending, else 0, and the toggle does not flip again before the next Update-DR"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
to = ["u_clk_reset.first", "u_cfg_reset.first"]
modes = ["func", "ra_off"]
reason = "three-flop reset synchronizers with only the first stage cleared asynchronously, and ready or acknowledge cleared from stage two (review D4)"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_clk.u_trst_sync.stage*"]
modes = ["func", "ra_off"]
reason = "trst_n sets both flops of the remote reset synchronizer at once and is released through them into clk, which holds off TAP requests (review D1)"

[[crossing]]
scheme = "other"
from = ["cfg_rst_n"]
to = ["u_cfg.iso_flop", "u_cfg.ra_reset_flop"]
reason = "cfg_rst_n sets ISO and RA_RESET directly so that a register port reset isolates the partition with cfg_clk stopped (review R4). The set is released while the register port logic is still held in reset, so the data input equals the output and recovery is harmless"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state", "u_tap.ir_shift", "u_tap.instruction", "u_tap.fuse_toggle", "u_tap.last_addr", "u_tap.tdo", "u_tap.tdo_en"]
reason = "IEEE 1149.1 TRST clears the TAP controller, instruction, request toggle, the address that Capture-DR reads and TDO directly, with TCK possibly stopped and no release synchronizer (review R5). TMS is held high while trst_n rises, as IEEE 1149.1 expects, so the controller stays in Test-Logic-Reset and every cleared flop has its data input equal to its output at release"

[[crossing]]
scheme = "static"
from = ["u_ra.sts_rdata[24]", "u_ra.sts_rdata[25]", "u_ra.sts_rdata[26]", "u_ra.sts_rdata[27]", "u_ra.sts_rdata[28]", "u_ra.sts_rdata[29]", "u_ra.sts_rdata[30]", "u_ra.sts_rdata[31]"]
to = ["u_cfg_clk.bridge_rdata*"]
reason = "every partition status register is at most 24 bits wide, so bira_ra drives sts_rdata[31:24] from tie-low cells and its timing view has no arc for them"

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

# hand-off views, which make views rebuilds from the final databases
[[rebuilt]]
committed = "views/hornby_bira/hornby_bira.lef"
built = "build/views/hornby_bira.lef"

[[rebuilt]]
committed = "views/hornby_bira/hornby_bira_*.lib"
built = "build/views/lib/hornby_bira_*.lib"
