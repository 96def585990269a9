# After the clock tree: the image SRAM onto the register tree, the partition
# onto the root, the top's tree delayed to the partition's, test_mode
# buffered, budgets from the propagated clock, then timing repair.

source $::env(PROJECT_ROOT)/flow/scripts/cts_hooks.tcl
cts_attach_macro_clocks BUFx24_ASAP7_75t_L
cts_attach_macro_clocks_at_root BUFx24_ASAP7_75t_L cts_partition

# Time the tree as built
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# Return the mean clock arrival at the top's registers at the fast corner
proc top_mean_arrival { } {
  return [dict get [lindex [::clock_arrival::measure clk] 2] fast]
}

# Add buffers ahead of the top's register tree until its registers see the
# clock when the partition's do: the partition's pin arrival plus the mean
# arrival inside it, from its view. Port paths into and out of the
# partition then keep the budgets that the two levels share.
set file [open $::env(TOP_RA_VIEWS)/bira_ra_clock_fast.txt]
set inside [string trim [read $file]]
close $file
sta::worst_slack_cmd max
set pin_arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins u_ra/clk] vertices] 0] rise] clk fast]
set target [expr { $pin_arrival + $inside }]
set block [ord::get_db_block]
# Find the tree's root by name, since wire repair may have put a buffer
# between it and the pin
set root_buffer [$block findInst clkbuf_0_clk]
if { $root_buffer eq "NULL" } {
  error "post_cts: no root buffer of the clk tree"
}
lassign [$root_buffer getLocation] root_x root_y
set count 0
while { [top_mean_arrival] < $target - 10e-12 } {
  if { $count == 24 } {
    error "post_cts: 24 buffers did not bring the top's clock to the partition's"
  }
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [get_pins [$root_buffer getName]/A] \
    -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
    -buffer_name clkdelay_$count -net_name clkdelay_net_$count
  incr count
  estimate_parasitics -placement
}
puts [format "post_cts: %d delay buffers, top mean arrival %.1f ps, partition %.1f + %.1f ps at the fast corner" \
  $count [expr { [top_mean_arrival] * 1e12 }] [expr { $pin_arrival * 1e12 }] [expr { $inside * 1e12 }]]

# Buffer test_mode, which reaches the clamps and the scan output gates
cts_buffer_held_inputs { test_mode 0 }

# Keep repair off the nets from the partition's outputs to their clamps.
# Hold repair buffered 18 of them on VDD ahead of the clamps, where the
# buffers would see the partition's outputs float with VDD_RA off.
foreach iterm [[$block findInst u_ra] getITerms] {
  set net [$iterm getNet]
  if { [$iterm isOutputSignal] && $net ne "NULL" } {
    $net setDoNotTouch 1
  }
}

cts_repair_after_tree $::env(TOP_FLOW_SDC)
