lassign $argv top platform sdc output include_dirs
set sources [lrange $argv 5 end]
set corner SS

# libraries: LVT first, so it sets the units and gives the flops, then SLVT, then the macros
foreach vt {L SL} vt_name {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_*.lib*]
    if {[llength $found] != 1} { error "expected one $group $vt_name library, found: $found" }
    read_liberty $found
  }
}
foreach macro $::env(MACRO_MASTERS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# cells kept out of synthesis: the platform's weak cells, flops without a scan twin, latches,
# scan flops (the flow swaps them in) and clock gates other than those that the RTL instantiates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# layout estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACRO_MASTERS) {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# registers stay as written, with their names and polarity
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

set include_options {}
foreach folder $include_dirs { lappend include_options -include $folder }
read_rtl -top $top {*}$include_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# the clock gates that the RTL instantiates stay, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} { error "no clock gate found in the RTL" }
set_dont_touch $gates

synthesize -stages $output/stages
report_results
report_cell_usage -flat > $output/cells.txt
write_register_record -flat $output/registers.tsv
write_netlist $output/netlist.v
