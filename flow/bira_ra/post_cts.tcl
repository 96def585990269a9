# After the clock tree: SRAMs onto the clock-gate tree, the ingress
# slices on a tree of their own, test_mode buffered, budgets from the
# propagated clock, scan chains stitched again, then timing repair.

source $::env(PROJECT_ROOT)/flow/scripts/cts_hooks.tcl
source $::env(PROJECT_ROOT)/flow/scripts/scan.tcl
cts_attach_macro_clocks_at_gates ICG* BUFx24_ASAP7_75t_L

# Time the tree as built
set ::clock_tree_built 1
read_sdc $::env(RA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give every register of the ingress slices a tree of its own and delay it
# to the mean arrival at both corners. On the stock tree, the slices' port
# registers under the north edge were clocked up to 62 ps after the mean,
# at the port skew limit, and the input registers alone on this tree still
# saw the clock 40 ps late at the fast corner once routed, because its delay
# was mostly one long wire.
set ingress {^g_ingress\[[0-7]\]\.u_ingress/}
set root [cts_own_tree $ingress clk_regs BUFx24_ASAP7_75t_L clkbuf_ingress 33 4]
estimate_parasitics -placement
cts_balance_middles clkbuf_ingress BUFx24_ASAP7_75t_L {slow fast} 15e-12
cts_delay_to_mean $root $ingress BUFx24_ASAP7_75t_L {slow fast} 5e-12

# Buffer test_mode, which reaches the clock gates' test enables
cts_buffer_held_inputs { test_mode 0 }

# Keep clock buffers out of the SRAMs' halos and row ends, corners included
# (2 um of halo and up to 2.7 um to the row's first M5 strap), and keep big
# clock cells off each other's rail segments
cts_clear_macro_boxes 5.0
cts_spread_clock_cells 5.0 10.0

# Stitch the chains again now that the clock arrivals are known
set inputs {}
set outputs {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  lappend inputs "scan_in\[$chain\]"
  lappend outputs "scan_out\[$chain\]"
}
estimate_parasitics -placement
scan_restitch clk $inputs $outputs BUFx4_ASAP7_75t_R

cts_repair_after_tree $::env(RA_FLOW_SDC) $::env(RA_HOLD_CELLS)
cts_remove_unused_buffers
