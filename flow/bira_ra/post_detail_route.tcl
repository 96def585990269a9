# Cell ECO inside the detailed route step
#
# Hold and slew misses that only the routed wires show are mended here, while
# the router still holds its own routing, so that its second pass routes only
# the nets that the edits changed (see flow/scripts/eco_cells.tcl). A cell ECO
# in a session of its own had the router redo the whole partition.
#
# Hold inside the partition reads up to 6 ps worse in the top's flat timing
# than in its own run, so every endpoint is brought to 10 ps here: threshold
# swaps first aim at 14 ps where a path has a cell to slow, then a buffer goes
# in front of each endpoint still under 10 ps. That buffer is an HB2xp67
# delay cell, which the ECO frees for its own insertions only. Slew is
# repaired with 10% of margin, because nets of repair buffers grew past the
# limit when routed.
set ::env(ECO_IN_ROUTE) 1
set ::env(ECO_SDC) $::env(RA_FLOW_SDC)
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_2_route_before_eco.spef
set ::env(ECO_SETUP_MARGIN) 5
set ::env(ECO_HOLD_SWAP_TARGET) 14
set ::env(ECO_HOLD_TARGET) 10
set ::env(ECO_SETUP_GUARD) 20
set ::env(ECO_HOLD_BUFFER) HB2xp67_ASAP7_75t_R
set ::env(ECO_HOLD_MAX) 3
set ::env(ECO_SLEW_MARGIN) 10
source $::env(PROJECT_ROOT)/flow/scripts/eco_cells.tcl
