# Hold repair with delay cells at global route

# The stock step repairs setup and hold in one call of repair_timing_helper.
# Run that call as two passes, so that the delay cells serve the hold pass
# alone and are barred again before the slew repair that follows.
if { [info commands ::stock_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::stock_repair_timing_helper -setup {*}$args
    unset_dont_use $::env(RA_HOLD_CELLS)
    ::stock_repair_timing_helper -hold {*}$args
    set_dont_use $::env(RA_HOLD_CELLS)
  }
}
