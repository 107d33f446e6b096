# Power recovery on the database after the clock tree, at the slow corner alone: cells on paths
# with setup slack to spare are downsized or moved to a higher threshold, keeping
# POWER_RECOVERY_MARGIN ps on top of the repair's own allowance for the wires to come (1 to 1.5%
# of the period on a placement). With both corners loaded the repair made no move. Slower cells
# only add hold slack, and the repair after global routing sees both corners again.
foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The platform bars the kit's weakest sizes (xp33 to xp67), which are the only smaller sizes of
# most gates, so the recovery alone may use them.
set_dont_use {*x1p*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
report_worst_slack -max
report_power
repair_timing -recover_power 100 -setup_margin $::env(POWER_RECOVERY_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_power
write_db $::env(OUTPUT_ODB)
