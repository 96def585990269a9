# Cell ECO at the start of the fill step

# Hold and setup that only the routed wires show are mended here, on the
# routed database as the fill step has read it from 5_2_route.odb (see
# flow/scripts/eco_cells.tcl). Inside the route step, where the partition
# runs its ECO, two builds of the top from the same 5_2_route_before_eco.odb
# gave different guides for the edited nets and different final routing.
#
# The clk tree's leaves near the ring pins arrive up to 60 ps after those of
# the image registers, so the scan paths between them came out of routing at
# 4 ps of hold at FF. Every endpoint is brought to 12 ps here: threshold swaps
# aim at 16 ps where a path has a cell to slow, then a buffer goes in front of
# each endpoint still under 12 ps. Setup is brought to 101 ps, about 1 ps above
# sign-off's reading, so that the ingress inputs into the partition keep the
# 98 ps at SS that the top had before the TAP moved. Slew is repaired with 10%
# of margin.
set ::env(ECO_BEFORE_FILL) 1
set ::env(ECO_SDC) $::env(TOP_FLOW_SDC)
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_2_route.spef
set ::env(ECO_SETUP_MARGIN) 101
set ::env(ECO_HOLD_SWAP_TARGET) 16
set ::env(ECO_HOLD_TARGET) 12
set ::env(ECO_SETUP_GUARD) 20
set ::env(ECO_HOLD_BUFFER) BUFx2_ASAP7_75t_R
set ::env(ECO_HOLD_MAX) 3
set ::env(ECO_SLEW_MARGIN) 10
source $::env(PROJECT_ROOT)/flow/scripts/eco_cells.tcl
