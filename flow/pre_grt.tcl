# The repair after global routing runs with the same hold settings as the one after the clock
# tree (HOLD_REPAIR_ARGS), and the same setup margin (REPAIR_SETUP_MARGIN). Hold is repaired
# here to GRT_HOLD_MARGIN ps only, since global routes only estimate the wires: the hold ECO repairs
# the routed layout on the sign-off's extraction.
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
rename repair_timing_helper stock_repair_timing_helper
proc repair_timing_helper {args} {
  stock_repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS) {*}$args
}
