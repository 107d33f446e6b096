# One corner's libraries are loaded alone, so that the model can take no delay of another corner.
foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics, timed from the file that is handed off
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(LIBRARY_NAME) $::env(LIBERTY_FILE)

# abstract; the writer also blocks the implant layers, which are left out since the
# block offers routing layers M1 to M7 only
if {[info exists ::env(LEF_FILE)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE).full
  set input [open $::env(LEF_FILE).full]
  set output [open $::env(LEF_FILE) w]
  set keep 1
  while {[gets $input line] >= 0} {
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set keep [regexp {^(M[1-7]|V[1-6])$} $layer]
    } elseif {![regexp {^\s+RECT } $line]} {
      set keep 1
    }
    if {$keep} { puts $output $line }
  }
  close $input
  close $output
  file delete $::env(LEF_FILE).full
}
