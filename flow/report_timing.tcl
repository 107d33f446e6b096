foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
