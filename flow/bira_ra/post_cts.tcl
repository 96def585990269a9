# After the clock tree: SRAMs onto the clock-gate tree, budgets from the
# propagated clock, then timing repair.

source $::env(PROJECT_ROOT)/flow/scripts/cts_hooks.tcl
cts_attach_macro_clocks_at_gates ICG* BUFx24_ASAP7_75t_L
cts_repair_after_tree $::env(RA_FLOW_SDC)
