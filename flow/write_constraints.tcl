# constraints of one mode as the timer reads them on the routed block, with every port
# budget's reference pin resolved on the extracted wires
foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT_SDC)
