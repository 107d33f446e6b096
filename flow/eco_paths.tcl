define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# worst setup at the slow corner and hold at the fast one through each spare that the ECO uses
set cells [open $::env(ECO_CELLS)]
gets $cells
while {[gets $cells line] >= 0} {
  set instance [lindex [split $line "\t"] 3]
  set slacks {}
  foreach {delay corner} {max slow min fast} {
    set worst ""
    set paths {}
    foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == output"] {
      lappend paths {*}[find_timing_paths -through $pin -path_delay $delay -corner $corner]
    }
    # the flop's own input paths end at it
    foreach pin [get_pins -quiet $instance/D] {
      lappend paths {*}[find_timing_paths -to $pin -path_delay $delay -corner $corner]
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    lappend slacks [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
  }
  puts "eco path $instance setup [lindex $slacks 0] hold [lindex $slacks 1]"
}
close $cells
