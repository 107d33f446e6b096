# One corner's libraries are loaded alone, so that the arrivals take no delay of another corner.
foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT_FILE) w]
puts $report "clock arrival at rising-edge clock pins, from the clock port, propagated clocks, in ps"
puts $report "corner $::env(CORNER_NAME), parasitics $::env(SPEF_FILE), constraints $::env(SDC_FILE)"
puts $report "late and early are the setup and hold arrivals with the constraints' derates, midway their mean"
puts $report ""
puts $report [format "%-9s %-10s %6s %10s %8s %8s %10s %8s %8s %11s" clock sinks pins \
  "late mean" min max "early mean" min max "midway mean"]

proc report_sinks {report clock sinks pins} {
  set late [lmap pin $pins { get_property $pin arrival_max_rise }]
  set early [lmap pin $pins { get_property $pin arrival_min_rise }]
  set count [llength $pins]
  set late_mean [expr {[tcl::mathop::+ {*}$late] / $count}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / $count}]
  puts $report [format "%-9s %-10s %6d %10.1f %8.1f %8.1f %10.1f %8.1f %8.1f %11.1f" $clock $sinks $count \
    $late_mean [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    $early_mean [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [expr {($late_mean + $early_mean) / 2}]]
}

# registers and macros apart, since the macros sit behind clock gates of their own
foreach clock {core_clk axil_clk} {
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  if {[llength $pins] != [llength [all_registers -clock $clock -clock_pins]]} {
    error "$clock reaches registers that are not rising-edge flops"
  }
  set registers {}
  set macros {}
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  report_sinks $report $clock registers $registers
  if {[llength $macros]} {
    report_sinks $report $clock macros $macros
  }
}
close $report
