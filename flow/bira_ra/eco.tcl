# Partition ECO in the fill step
#
# The cell ECO ran in the detailed route step (post_detail_route.tcl). Here
# the last setup and hold misses of the routed and extracted database are
# mended by threshold swaps, which keep the routing. Flat timing reads hold
# inside the partition up to 6 ps worse than the partition's own run, so the
# hold swaps aim at 14 ps. The setup swaps aim at 14 ps too, so that the
# routed partition keeps release 1.3's setup margin (+13.8 ps at SS): the
# route step's ECO aims only at 5 ps, and release 1.4's first routed build
# read +5.2 ps after it.
source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
eco_run 14 14 20 $::env(RA_FLOW_SDC)
