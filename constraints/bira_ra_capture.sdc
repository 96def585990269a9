# bira_ra stuck-at scan capture mode
#
# One capture pulse on clk at the shift clock's period, with scan_en at 0 so that every scan flop takes its functional
# input. The top holds rst_n and rst_ready_n at 1 in capture (the specification's test section), but they stay timed here
# as inputs with the budgets of the other modes, which is the more demanding choice. At-speed capture is not claimed.

set clk_period 10000

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they are derated by 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x34}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x34}]

# Hold the test controls in capture: test_mode opens every clock gate, and scan_en at 0 selects the functional inputs
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress channels
# The top's 812 ps grow by its port buffer on the way in, and by the ready clamp and port buffer on the way out.
set ingress_inputs [get_ports {in_valid* in_data*}]
set_input_delay {*}$outside -max 872 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 932 [get_ports in_ready*]
set_output_delay {*}$outside -min 0 [get_ports in_ready*]

# Commands, solution reads and resets from the top's always-on registers
set west_inputs [get_ports {rst_n rst_ready_n ctl_* sol_req sol_addr*}]
set_input_delay {*}$outside -max 400 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# Status, solutions and image writes through the top's clamps
set west_outputs [get_ports {sts_* sol_valid sol_data* img_*}]
set_output_delay {*}$outside -max 600 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# Scan chains, whose pins keep the shift budgets although scan_en at 0 leaves scan_in unused in capture
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
