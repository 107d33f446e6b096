# Slack of every end point as the hold ECO reads it (flow/eco_timing.tcl), one line an end and
# corner: hold at FF and setup at SS, in ps, with the path's start point, and the port budgets'
# reference registers; flow/correlation.py sets it beside the sign-off's slack of the same layout.
source flow/eco_timing.tcl
set out [open $::env(CORRELATION_FILE) w]
dict for {clock sides} $::eco_timing::chosen {
  dict for {side name} $sides { puts $out [join [list reference $clock $side $name] \t] }
}
foreach {side corner} {min fast max slow} {
  set count 0
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $out [join [list slack $side $corner $end $start [format %.3f [get_property $path slack]]] \t]
    incr count
  }
  puts "correlation: $count end points, $side at $corner"
}
close $out
