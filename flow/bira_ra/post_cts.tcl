# After the clock tree: SRAMs onto the clock-gate tree, the ingress
# registers on a tree of their own, test_mode buffered, budgets from the
# propagated clock, then timing repair.

source $::env(PROJECT_ROOT)/flow/scripts/cts_hooks.tcl
cts_attach_macro_clocks_at_gates ICG* BUFx24_ASAP7_75t_L

# Time the tree as built
set ::clock_tree_built 1
read_sdc $::env(RA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the ingress port registers along the north edge a tree of their own
# and delay it to the mean arrival. On the stock tree a repair buffer left
# them 74 ps late, which broke the port skew limit and took ten hold buffers
# on most in_data inputs.
set ingress {^g_ingress\[[0-7]\]\.u_ingress/(pin_data|pin_valid|in_ready)}
set root [cts_own_tree $ingress clk_regs BUFx24_ASAP7_75t_L clkbuf_ingress 33 4]
estimate_parasitics -placement
cts_delay_to_mean $root $ingress BUFx24_ASAP7_75t_L slow 5e-12

# Buffer test_mode, which reaches the clock gates' test enables
cts_buffer_held_inputs { test_mode 0 }

# Keep clock buffers off the row ends beside the SRAMs: 2 um of halo and up
# to 2.7 um to the row's first M5 strap
cts_clear_macro_sides 5.0

cts_repair_after_tree $::env(RA_FLOW_SDC)
