# One corner's libraries are loaded alone, as for the hand-off views.
foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set delay $::env(PATH_DELAY)
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set macro_pins [get_pins -of_objects $macros]
set register_clocks [all_registers -edge_triggered -clock_pins]
set register_data [all_registers -edge_triggered -data_pins]

puts "corner $::env(CORNER_NAME), mode $::env(MODE_NAME), [expr {$delay eq {max} ? {setup} : {hold}}], \
  parasitics $::env(SPEF_FILE)"
puts "macro instances [llength $macros]"

# worst path of each class, one for each clock group
puts "\nclass: register to register"
report_checks -path_delay $delay -from $register_clocks -to $register_data -format summary
puts "\nclass: input to register"
report_checks -path_delay $delay -from [all_inputs] -to $register_data -format summary
puts "\nclass: register to output"
report_checks -path_delay $delay -from $register_clocks -to [all_outputs] -format summary
puts "\nclass: from a macro"
report_checks -path_delay $delay -from $macros -to $register_data -format summary
puts "\nclass: into a macro"
report_checks -path_delay $delay -to $macro_pins -format summary
puts "\nclass: any"
report_checks -path_delay $delay -format summary
