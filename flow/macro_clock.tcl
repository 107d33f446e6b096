# Each macro's gate hangs on a leaf net of the register tree, so the macro sees the clock about
# 100 ps after the registers. The gate is moved up its own branch to the net whose arrival
# brings the macro closest to its planned offset from the register mean (MACRO_CLOCK_OFFSET, ps
# late at the slow corner, per memory wrapper).
proc late_arrival {inst pin} {
  return [get_property [get_pins -of_objects [get_cells $inst] -filter "name == $pin"] arrival_max]
}

set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set sum [expr {$sum + [get_property $pin arrival_max]}]
  incr count
}
set register_mean [expr {$sum / $count}]

foreach {term net} $::macro_clock_pins {
  set macro [[$term getInst] getName]
  set offset [dict get $::env(MACRO_CLOCK_OFFSET) [lindex [split [string map {\\ ""} $macro] /] 0]]
  set gate [[$net getFirstOutput] getInst]
  set gate_input [$gate findITerm CLK]
  set through [expr {[late_arrival $macro clk] - [late_arrival [$gate getName] CLK]}]
  set best [$gate_input getNet]
  set best_error [expr {abs([late_arrival $macro clk] - $register_mean - $offset)}]
  set ancestor $best
  while {[set driver [$ancestor getFirstOutput]] ne "NULL"} {
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set ancestor [[$buffer findITerm A] getNet]
    set error [expr {abs([late_arrival [$buffer getName] A] + $through - $register_mean - $offset)}]
    if {$error < $best_error} {
      set best $ancestor
      set best_error $error
    }
  }
  if {$best ne [$gate_input getNet]} {
    unset_dont_touch [get_cells [$gate getName]]
    $gate_input disconnect
    $gate_input connect $best
    set_dont_touch [get_cells [$gate getName]]
  }
}
estimate_parasitics -placement

foreach {term net} $::macro_clock_pins {
  set macro [[$term getInst] getName]
  puts [format "macro clock: %s %.1f ps after the register mean, planned %s" $macro \
    [expr {[late_arrival $macro clk] - $register_mean}] [dict get $::env(MACRO_CLOCK_OFFSET) [lindex [split [string map {\\ ""} $macro] /] 0]]]
}
