# Clock arrival and worst slack on both sides of each macro, at one corner under one mode's
# constraints: setup or hold (CHECK = max or min) into its inputs, and from its outputs into
# registers and other macros.
foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set check $::env(CHECK)

proc worst {paths} {
  set slack inf
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return [expr {$slack eq "inf" ? "-" : [format %.1f $slack]}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_$::check]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set registers {}
foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend registers $pin }
}
set register_mean [mean_arrival $registers]

puts "macro clocks of $::env(ODB_FILE) under $::env(SDC_FILE), $check paths"
puts [format "core_clk register mean arrival %.1f ps" $register_mean]
puts [format "%-32s %9s %8s %9s %9s" macro arrival offset into from]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set clock_pin [get_pins -of_objects $macro -filter "name == clk"]
  set arrival [get_property $clock_pin arrival_$check]
  set inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
  set into [find_timing_paths -path_delay $check -to $inputs -group_path_count 1]
  set from [find_timing_paths -path_delay $check -from $macro -group_path_count 1]
  puts [format "%-32s %9.1f %8.1f %9s %9s" [get_full_name $macro] $arrival [expr {$arrival - $register_mean}] \
    [worst $into] [worst $from]]
}
