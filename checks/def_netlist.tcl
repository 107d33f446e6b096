set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF_FILE)

set physical [list]
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
