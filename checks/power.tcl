set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
  read_lef $lef_dir/$macro.lef
}
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)

# extracted parasitics where the layout has them, else placement estimates
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

read_vcd -scope $::env(SCOPE) $::env(VCD_FILE)

# net activity of the window, set on each net's driver
set activities [open $::env(ACTIVITY_FILE)]
set annotated 0
while {[gets $activities line] >= 0} {
  lassign $line name activity duty
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    set_power_activity -pins $drivers -activity $activity -duty $duty -clock [get_clocks core_clk]
    incr annotated
  }
}
close $activities
puts "activity set on $annotated nets"
report_power -digits 6
