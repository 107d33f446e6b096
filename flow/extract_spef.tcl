# Parasitics of a routed layout for the flow's timing after routing, by the extraction that the
# sign-off runs: OpenROAD's extractor on the layout's DEF, the first model of the kit's rules, and
# the cut resistances of the platform's RC settings. The router's own extraction read the long
# hold paths into the macro data inputs up to 11.7 ps slower at FF than the sign-off on release
# 3.0 (runs/037_correlation.rst).
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)
set tech [ord::get_db_tech]
set setting [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
while {[gets $setting line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
    # setRC.tcl gives kilohms; the technology takes ohms
    [$tech findLayer $layer] setResistance [expr {$resistance * 1000.0}]
    incr cuts
  }
}
close $setting
if {!$cuts} { error "extraction: no cut resistance in $::env(PLATFORM_DIR)/setRC.tcl" }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPEF_FILE)
