# Hornby-BIRA power intent

# Power domains
create_power_domain PD_TOP -elements {.}
create_power_domain PD_RA -elements {u_ra}

# Supply ports and nets
create_supply_port VDD
create_supply_port VDD_RA
create_supply_port VSS

create_supply_net VDD -domain PD_TOP
create_supply_net VDD_RA -domain PD_RA
create_supply_net VSS -domain PD_TOP
create_supply_net VSS -domain PD_RA -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_RA -ports VDD_RA
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_RA -primary_power_net VDD_RA -primary_ground_net VSS

# The SoC switches VDD_RA outside the block, so there is no power switch here.

# Power states
add_port_state VDD -state {ON 0.63}
add_port_state VDD_RA -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst hornby_bira_pst -supplies {VDD VDD_RA VSS}
add_pst_state run -pst hornby_bira_pst -state {ON ON GND}
add_pst_state ra_off -pst hornby_bira_pst -state {ON OFF GND}

# Isolation of every u_ra output
# The clamps already exist as AND2 cells in u_iso, so no tool inserts any.
# Every clamp is enabled by a clk register that holds 0 while CTRL.ISO is set,
# so each strategy names the enable net of its clamps with sense low. Each
# ready clamp has a register of its own beside it, and the core register
# drives the other clamps, ORed with test_mode for the scan outputs.
set_isolation iso_ra -domain PD_RA \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal u_iso/pass \
  -isolation_sense low \
  -isolation_power_net VDD \
  -isolation_ground_net VSS \
  -location parent

set_isolation iso_scan -domain PD_RA \
  -elements {u_ra/scan_out} \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal u_iso/scan_pass \
  -isolation_sense low \
  -isolation_power_net VDD \
  -isolation_ground_net VSS \
  -location parent

set ready_strategies {}
foreach index {0 1 2 3 4 5 6 7} {
  set_isolation iso_ready_$index -domain PD_RA \
    -elements [list u_ra/in_ready\[$index\]] \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_signal u_iso/ready_pass\[$index\] \
    -isolation_sense low \
    -isolation_power_net VDD \
    -isolation_ground_net VSS \
    -location parent
  lappend ready_strategies iso_ready_$index
}

use_interface_cell ra_clamps -domain PD_RA -strategy [list iso_ra iso_scan {*}$ready_strategies] \
  -lib_cells {AND2x2_ASAP7_75t_R}
