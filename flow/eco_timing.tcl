# Timing of a routed database as the hold ECO reads it: both corners loaded, the parasitics of
# flow/extract_spef.tcl (SPEF_FILE), the sign-off's extraction, and the port budgets counted from
# the register that a session of each corner alone takes, as the sign-off does (hold at FF, setup
# at SS). Sourced by flow/eco_hold.tcl and flow/correlation.tcl.
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(SPEF_FILE)
read_spef -corner fast $::env(SPEF_FILE)

namespace eval ::eco_timing {}

# The register of a clock nearest the mean arrival at one corner, midway between early and late,
# among the rising-edge registers; macros and clock gates are no registers here. Ties go to the
# first name, as the sign-off's helper takes them. Returns {pin name arrival mean}.
proc ::eco_timing::nearest {clock corner} {
  set block [ord::get_db_block]
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $corner]} { error "eco timing: no $corner arrivals of $clock" }
  set times {}
  dict for {pin time} [dict get $found $corner] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} { error "eco timing: no instance of [get_full_name $pin]" }
    if {[[$inst getMaster] isBlock]} continue
    lappend times [list $pin [get_full_name $pin] $time]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $times { lindex $item 2 }]] / [llength $times]}]
  set ranked [lmap item $times { list [expr {abs([lindex $item 2] - $mean)}] {*}$item }]
  lassign [lindex [lsort -real -index 0 [lsort -index 2 $ranked]] 0] off pin name time
  return [list $pin $name $time $mean]
}

set ::eco_timing::chosen {}
set references {}
foreach clock {core_clk axil_clk} {
  foreach {side corner} {setup slow hold fast} {
    lassign [::eco_timing::nearest $clock $corner] pin name time mean
    dict set references $clock $side [list -clock $clock -reference_pin $pin]
    dict set ::eco_timing::chosen $clock $side $name
    puts [format "eco timing: %s %s reference %s, %.1f ps against a mean of %.1f ps at %s" $clock $side $name $time $mean $corner]
  }
}
set ::port_references $references
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
