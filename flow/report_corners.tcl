# setup at the slow corner and hold at the fast one, with the tree propagated
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout}
