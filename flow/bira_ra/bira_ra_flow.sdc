# Flow constraints of the partition

source $::env(PROJECT_ROOT)/constraints/bira_ra_func.sdc

# Free the scan enable, which the functional mode holds at 0. Repair then
# buffers its net (9,652 scan flops) and fixes hold on the shift paths,
# which sign-off times in its own shift mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Time the enable's tree against the 10 ns shift period, because the enable
# never switches in functional mode.
set_max_delay 10000 -from [get_ports scan_en]
