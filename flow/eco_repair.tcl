define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

set base {}
set channel [open $::env(BASE_CELLS)]
while {[gets $channel line] >= 0} { dict set base [lindex $line 0] 1 }
close $channel

extract_parasitics -for_timing -ext_model_file $rules
puts "eco repair: before, worst setup [format %.2f [worst_slack -max]] ps, worst hold [format %.2f [worst_slack -min]] ps"

# The release 1.0 layout meets setup by 19 ps and hold by 7 ps here, so a setup margin of 10 ps
# and a hold margin just under zero reach only the paths that the edit made. At a hold margin of
# zero the repair also pads release 1.0 paths that meet hold narrowly, which is left out. Sizes keep their footprint and no buffer of release 1.0 goes,
# since the cells of release 1.0 must not move.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [[$inst getMaster] getName] }

# a larger flop has another footprint, and legalising it would move a release 1.0 cell
set_dont_touch [all_registers]

global_route -start_incremental
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -match_cell_footprint
repair_timing -hold -hold_margin -0.01 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -match_cell_footprint

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]]} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $locked { $inst setPlacementStatus $status }
global_route -end_incremental

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} { incr changed }
}
puts "eco repair: $changed cells added or resized"
if {$changed} { detailed_route -output_drc $::env(DRC_REPORT) -verbose 1 }

extract_parasitics -for_timing -ext_model_file $rules
puts "eco repair: after, worst setup [format %.2f [worst_slack -max]] ps, worst hold [format %.2f [worst_slack -min]] ps"
write_db $::env(OUTPUT_ODB)
