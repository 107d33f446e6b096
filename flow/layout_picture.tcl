set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a {*}$::env(MACRO_MASTERS)] {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF_FILE)

# the placed picture shows cells, macros and the M6 straps; the routed one all metal layers
set hidden {M1 M2 M3 M5 M7 V1 V2 V3 V4 V5 V6}
if {[info exists ::env(HIDDEN_LAYERS)]} { set hidden $::env(HIDDEN_LAYERS) }
set options {}
foreach layer $hidden { lappend options -display_option [list Layers/$layer false] }
lappend options -display_option {Instances/Physical/* false}
lappend options -display_option {Misc/Instances/Names false}
save_image -width $::env(WIDTH) {*}$options $::env(PICTURE)
