# Partition ECO in the fill step
#
# The cell ECO ran in the detailed route step (post_detail_route.tcl). Here
# the last setup and hold misses of the routed and extracted database are
# mended by threshold swaps, which keep the routing. Flat timing reads hold
# inside the partition up to 6 ps worse than the partition's own run, so the
# swaps aim at 14 ps.
source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
eco_run 5 14 20 $::env(RA_FLOW_SDC)
