# After the clock tree: SRAMs onto the register tree, budgets from the
# propagated clock, then timing repair.

source $::env(PROJECT_ROOT)/flow/scripts/cts_hooks.tcl
cts_attach_macro_clocks
cts_repair_after_tree $::env(RA_FLOW_SDC)
