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
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

proc clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

# first registers after the inputs and last registers before the outputs; the clocks and
# scan_en, which case analysis holds, are left out
set registers [dict create]
set clock_ports [get_ports {core_clk axil_clk scan_en}]
foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact $clock_ports $port] >= 0} {
    continue
  }
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $end is_port]} {
      continue
    }
    set clock [clock_pin $end]
    if {$clock ne ""} {
      dict lappend registers [get_full_name $clock] "in:[get_full_name $port]"
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    if {![get_property $start is_port] && [get_property $start is_register_clock]} {
      dict lappend registers [get_full_name $start] "out:[get_full_name $port]"
    }
  }
}

foreach name [lsort [dict keys $registers]] {
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  puts "REGISTER [llength $clocks] [get_full_name [lindex $clocks 0]] $arrival {$name} [lindex [dict get $registers $name] 0]"
}
puts "REGISTERS [dict size $registers]"
foreach clock [all_clocks] {
  puts "CLOCK [get_full_name $clock] [get_property $clock period]"
}
