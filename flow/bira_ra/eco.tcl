# Partition ECO

# First mend the last setup and hold misses by threshold swaps, which keep
# the routing. Flat timing reads hold inside the partition up to 6 ps worse
# than the partition's own run, so the swaps aim at 14 ps.
source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl
eco_run 5 14 20 $::env(RA_FLOW_SDC)

# Then add and resize cells where swaps cannot reach: a buffer in front of
# each endpoint still under 10 ps of hold (QN straight into SI, with no cell
# to slow), sizing on setup paths under 5 ps, and repair of slew. Only the
# changed nets are routed again (see eco_cells.tcl).
set ::env(ECO_SDC) $::env(RA_FLOW_SDC)
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/6_eco_before.spef
set ::env(ECO_SETUP_MARGIN) 5
set ::env(ECO_HOLD_TARGET) 10
set ::env(ECO_SETUP_GUARD) 20
set ::env(ECO_HOLD_BUFFER) BUFx2_ASAP7_75t_R
set ::env(ECO_HOLD_MAX) 3
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(PROJECT_ROOT)/flow/scripts/eco_cells.tcl >@ stdout 2>@ stderr
