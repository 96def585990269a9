# Hornby-BIRA stuck-at scan capture mode
#
# Capture as the specification's test section states it: scan_en at 0, test_mode at 1, one capture pulse at the shift
# clock's period on one scan domain at a time (clk or cfg_clk), and rst_n, cfg_rst_n and trst_n held at 1 by the tester.
# The TAP is outside scan and keeps its own clock. At-speed capture is not claimed.

set clk_period 10000
set cfg_period 10000
set tck_period 40000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The image SRAM has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Hold the test controls in capture: test_mode opens every clock gate, bypasses the reset synchronizers and forces ISO
# and RA_RESET off, and scan_en at 0 selects the functional inputs
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the resets inactive, as the tester does through capture. With the synchronizers bypassed, a reset that moved
# would reach the clear logic of its domain's registers in the same cycle, and the first stages' clears with no
# removal margin.
set_case_analysis 1 [get_ports {rst_n cfg_rst_n trst_n}]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_cfg_clk [at_mean_arrival cfg_clk]
set at_tck [at_mean_arrival tck]

# Ingress channels
set_input_delay {*}$at_clk -max 812 [get_ports {in_valid* in_data*}]
set_input_delay {*}$at_clk -min 0 [get_ports {in_valid* in_data*}]
set_output_delay {*}$at_clk -max 812 [get_ports in_ready*]
set_output_delay {*}$at_clk -min 0 [get_ports in_ready*]

# Fuse controller port
set_input_delay {*}$at_clk -max 500 [get_ports {fuse_valid fuse_data*}]
set_input_delay {*}$at_clk -min 0 [get_ports {fuse_valid fuse_data*}]
set_output_delay {*}$at_clk -max 500 [get_ports fuse_ready]
set_output_delay {*}$at_clk -min 0 [get_ports fuse_ready]

# Repair rings
set_output_delay {*}$at_clk -max 560 [get_ports {ring_data* ring_shift* ring_update*}]
set_output_delay {*}$at_clk -min 0 [get_ports {ring_data* ring_shift* ring_update*}]

# Register port
set_input_delay {*}$at_cfg_clk -max 4500 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$at_cfg_clk -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$at_cfg_clk -max 4500 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$at_cfg_clk -min 0 [get_ports {cfg_ack cfg_rdata*}]

# TAP
set_input_delay {*}$at_tck -max 18000 [get_ports {tms tdi}]
set_input_delay {*}$at_tck -min 0 [get_ports {tms tdi}]
set_output_delay {*}$at_tck -max 18000 [get_ports {tdo tdo_en}]
set_output_delay {*}$at_tck -min 0 [get_ports {tdo tdo_en}]

# Scan chains 0 to 17 on clk, 18 on cfg_clk
set clk_chains {}
for {set chain 0} {$chain < 18} {incr chain} { lappend clk_chains $chain }
set clk_scan_in [get_ports [lmap chain $clk_chains { format {scan_in[%d]} $chain }]]
set clk_scan_out [get_ports [lmap chain $clk_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $clk_scan_in
set_input_delay {*}$at_clk -min 0 $clk_scan_in
set_output_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$at_clk -min 0 $clk_scan_out
set_input_delay {*}$at_cfg_clk -max [expr {0.4 * $cfg_period}] [get_ports {scan_in[18]}]
set_input_delay {*}$at_cfg_clk -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$at_cfg_clk -max [expr {0.4 * $cfg_period}] [get_ports {scan_out[18]}]
set_output_delay {*}$at_cfg_clk -min 0 [get_ports {scan_out[18]}]

# Clock crossings
# Each capture pulse clocks one scan domain, clk or cfg_clk, because clk's tree is delayed to meet the partition's
# insertion and cfg_clk's is not, so a pulse on both at one tester edge would race. No capture cycle then launches in one
# and captures in the other, so hold does not apply. The bound of one clk period is that of the other modes.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# TAP image accesses cross as in the other modes: held fields with a synchronized toggle. One clk period bounds the
# skew between the fields and their toggle, and hold does not apply.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
