# Hold slack of every end point of a routed database at one corner and in one mode, as the flow's
# stages estimate it (placement wires after the clock tree, global routes before detailed
# routing, the flow's own extraction in FLOW_SPEF_FILE for the hold ECO) and on the sign-off's
# extracted wires (SPEF_FILE), with the largest difference between the two among
# the end points that the estimate puts within NEAR ps of failing, where a stage's hold repair
# with a margin under NEAR leaves them.
foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set near $::env(NEAR)

set ends [concat [all_registers -edge_triggered -data_pins] [all_outputs]]

proc slacks {ends} {
  set result {}
  foreach end $ends {
    set slack [get_property $end slack_min]
    if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6} { dict set result [get_full_name $end] $slack }
  }
  return $result
}

estimate_parasitics -placement
set estimates [dict create placement [slacks $ends]]
if {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  source $::env(FASTROUTE_TCL)
  global_route
  estimate_parasitics -global_routing
  dict set estimates "global route" [slacks $ends]
}
if {[info exists ::env(FLOW_SPEF_FILE)] && $::env(FLOW_SPEF_FILE) ne ""} {
  read_spef $::env(FLOW_SPEF_FILE)
  dict set estimates "flow extraction" [slacks $ends]
}
read_spef $::env(SPEF_FILE)
set extracted [slacks $ends]

puts "hold margins of $::env(ODB_FILE) under $::env(SDC_FILE), [dict size $extracted] end points"
puts [format "%-14s %8s %10s %10s %10s  %s" estimate ends "largest" "99.9%" "median" "end point of the largest"]
dict for {stage slacks} $estimates {
  set differences {}
  set largest -inf
  set worst_end ""
  dict for {end slack} $extracted {
    if {![dict exists $slacks $end] || [dict get $slacks $end] > $near} continue
    set difference [expr {[dict get $slacks $end] - $slack}]
    lappend differences $difference
    if {$difference > $largest} {
      set largest $difference
      set worst_end $end
    }
  }
  set differences [lsort -real $differences]
  set count [llength $differences]
  puts [format "%-14s %8d %10.2f %10.2f %10.2f  %s" $stage $count $largest \
    [lindex $differences [expr {int(0.999 * ($count - 1))}]] [lindex $differences [expr {$count / 2}]] $worst_end]
}
puts [format "extracted worst hold slack %.2f ps" [tcl::mathfunc::min {*}[dict values $extracted]]]
