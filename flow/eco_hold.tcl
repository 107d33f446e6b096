# Hold on the routed database in one mode; the flow runs it for the functional mode and then for
# scan shift. Both corners are loaded, so that a delay cell added for hold at FF never takes
# the setup slack of the path at SS. The timing is that of flow/eco_timing.tcl: the sign-off's
# extraction, and the port budgets counted from the registers that the sign-off takes at each
# corner (flow/correlation.py compares the two on the routed layout).
source flow/eco_timing.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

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
# Setup in the functional mode is sized up to ECO_SETUP_TARGET ps at SS on the routed layout, by
# cell sizes, threshold swaps and pin swaps alone, so that no wire but those of the sized cells'
# pins moves: the stage clock order takes a step and the groups' own skew from the paths between
# stage groups, and the repairs before routing leave them short of it after routing.
if {$::env(ECO_MODE) eq "func" && $::env(ECO_SETUP_TARGET) > 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_TARGET) -sequence {size vt_swap swap} -skip_pin_swap
  puts "eco: $::env(ECO_MODE) mode, setup sized to [format %.2f [worst_slack -max]] ps"
}
# Without a setup margin the repair took an input port's buffer down to a delay cell, which cost
# the port's clock gate enable 40 ps of setup at SS (release 3.0).
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap \
  {*}$::env(HOLD_REPAIR_ARGS)

# A weak delay cell that the repair puts on a shared net can break the slew limit: on the
# release 3.0 layout an HB1xp67 on the write data of two macros gave 358 ps at SS.
repair_design
# The slew repair buffers or resizes a net, which can take hold from its loads' paths: on release
# 3.2's derivative a buffer it added in scan shift left a macro data input 12.6 ps short at FF in
# the sign-off. Misses that it left are repaired once more, to 0 ps.
repair_timing -hold -hold_margin 0 -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
global_route -end_incremental

puts "eco: $::env(ECO_MODE) mode, [expr {[llength [$block getInsts]] - $before}] cells added"
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 0

filler_placement [dict keys $fill_masters]
global_connect
check_placement

# the router's own extraction, for this line alone
extract_parasitics -for_timing -ext_model_file $rules
puts "eco: $::env(ECO_MODE) mode, after (the router's extraction), worst hold [format %.2f [worst_slack -min]] ps, worst setup [format %.2f [worst_slack -max]] ps"
write_db $::env(OUTPUT_ODB)
