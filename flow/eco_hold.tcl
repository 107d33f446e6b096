# Hold on the routed database in one mode; the flow runs it for the functional mode and then for
# scan shift. Both corners are loaded, so that a delay cell added for hold at FF never takes
# the setup slack of the path at SS.
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The port budgets count from the register nearest the mean clock arrival, which this session
# picks over both corners and among the macros too, while sign-off picks it at FF alone and
# without them. On the release 2.3 layout the register taken here saw the clock 11.2 ps later at
# FF than the one that sign-off took, so the inputs' hold is repaired here against data that
# arrives ECO_INPUT_HOLD_OFFSET ps earlier than the constraints give.
set offset [expr {-$::env(ECO_INPUT_HOLD_OFFSET)}]
set_input_delay {*}$core_reference -min $offset [concat $packet_in $packet_out_ready $core_scan_in]
set_input_delay {*}$axil_reference -min $offset [concat $register_in $axil_scan_in]

# Sign-off gives the long hold paths into the macro data inputs about 4% less delay at FF than
# this session does (release 3.0: 1.8 ps where this session saw 7.6 ps, through a path of 110 ps),
# so the macro clock pins are repaired against ECO_MACRO_HOLD_OFFSET ps more than the
# constraints' 8 ps of hold uncertainty.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_clocks [get_pins [$inst getName]/clk] }
}
set_clock_uncertainty -hold [expr {8 + $::env(ECO_MACRO_HOLD_OFFSET)}] $macro_clocks
source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

extract_parasitics -for_timing -ext_model_file $rules
puts "eco: $::env(ECO_MODE) mode, before, worst hold [format %.2f [worst_slack -min]] ps, worst setup [format %.2f [worst_slack -max]] ps"

# fillers out, keeping their masters for the refill
set fill_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    dict set fill_masters $master 1
    odb::dbInst_destroy $inst
  }
}

# The flow's repair runs on placement wires and leaves a few macro data inputs a fraction
# of a picosecond short of their 50 ps hold once routed. Repair them here on the extracted
# wires, so that only the narrow misses get delay cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
set before [llength [$block getInsts]]
global_route -start_incremental
# Without a setup margin the repair took an input port's buffer down to a delay cell, which cost
# the port's clock gate enable 40 ps of setup at SS (release 3.0).
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap \
  {*}$::env(HOLD_REPAIR_ARGS)

# A weak delay cell that the repair puts on a shared net can break the slew limit: on the
# release 3.0 layout an HB1xp67 on the write data of two macros gave 358 ps at SS.
repair_design
detailed_placement
global_route -end_incremental

puts "eco: $::env(ECO_MODE) mode, [expr {[llength [$block getInsts]] - $before}] cells added"
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 0

filler_placement [dict keys $fill_masters]
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $rules
puts "eco: $::env(ECO_MODE) mode, after, worst hold [format %.2f [worst_slack -min]] ps, worst setup [format %.2f [worst_slack -max]] ps"
write_db $::env(OUTPUT_ODB)
