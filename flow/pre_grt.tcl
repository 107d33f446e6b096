# The repair after global routing runs with the same hold settings as the one after the clock
# tree (HOLD_REPAIR_ARGS).
rename repair_timing_helper stock_repair_timing_helper
proc repair_timing_helper {args} {
  stock_repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS) {*}$args
}
