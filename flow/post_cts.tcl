# macros back behind their gates
foreach {term net} $::macro_clock_pins {
  $term connect $net
}
puts "macro clocks: [expr {[llength $::macro_clock_pins] / 2}] clock pins back on their gates"

# the stage gates keep the size that the tree was built with
source flow/stage_order.tcl
foreach cell [::stage_order::gate_cells $::env(CLOCK_STAGE_GATES)] { $cell setDoNotTouch 1 }

# latencies of the built trees
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/gate_sizing.tcl

# The axil_clk tree has a tenth of the sinks and comes out about 120 ps earlier than the
# core_clk tree, while the two clocks are timed together. Buffers at the axil_clk root delay
# it to the core_clk mean arrival, so that paths between the domains see no tree skew.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set root_net [[$block findBTerm axil_clk] getNet]
set root_box [[$block findBTerm axil_clk] getBBox]
set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axil_clk slow]}]
set added 0
while {$gap > 12 && $added < 12} {
  set inst [odb::dbInst_create $block $delay_master axil_clk_delay_$added]
  set net [odb::dbNet_create $block axil_clk_delayed_$added]
  $net setSigType CLOCK
  foreach term [$root_net getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $net
    }
  }
  [$inst findITerm A] connect $root_net
  [$inst findITerm Y] connect $net
  $inst setLocation [$root_box xMin] [expr {[$root_box yMin] - 4000 - 300 * $added}]
  $inst setPlacementStatus PLACED
  incr added
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axil_clk slow]}]
}
global_connect
puts [format "clock balance: %d buffers at the axil_clk root, core_clk mean arrival %.1f ps later" $added $gap]

source flow/macro_clock.tcl

# port delays count from the built trees' mean arrival, so the constraints are read again
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the stage clock order before any repair, each group's arrival against its plan and each copy's
# hold slack at FF; the flow stops where a group stands later than its plan. The stage trees are
# then held, so that no repair clones, resizes or moves them.
set late [::stage_order::report $::env(REPORTS_DIR)/4_stage_order.rpt $::env(HOLD_SLACK_MARGIN)]
if {$late} { error "stage clocks: $late groups stand later than their plan" }
::stage_order::hold

# Hold repair may use the kit's delay cells, which the platform bars with the other weak cells.
# One of them replaces a string of small buffers on the scan links.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# setup at the slow corner and hold at the fast one, against the propagated trees; setup is
# repaired to REPAIR_SETUP_MARGIN ps here and after global routing, since the stage clock order
# takes a step and the groups' own skew from the paths between stage groups
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)

# the repair may move a held gate off a sagging rail, so the gates are legalized with the rest
unset_dont_touch $gates
detailed_placement
set_dont_touch $gates
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
