# Extract a routed database for the cell ECO and write its parasitics
#
# Environment: ECO_EXTRACT_ODB (in the results folder), ECO_SPEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_ODB) 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "eco_extract: parasitics of $::env(ECO_EXTRACT_ODB) written to $::env(ECO_SPEF)"
