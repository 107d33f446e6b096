# Worst setup path of each class of the speed-grade plan, on a placed database (placement
# estimates, ideal clocks, or propagated ones with PROPAGATED=1 after the clock tree) or a routed
# one (SPEF_FILE), at the slow corner under one grade's constraints.
# Classes: register to register, packet in, admission into the s_axis_tready register, packet out
# with m_axis_tready, from a macro, into a macro, and the register port.
foreach file $::env(LIB_FILES) { read_liberty $file }
read_db $::env(ODB_FILE)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  # the port budgets count from the registers' mean clock arrival on the built tree
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set parasitics $::env(SPEF_FILE)
} elseif {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  # a database with clock trees, before routing
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set parasitics "placement estimates, propagated clocks"
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 3}]

set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set macro_pins [get_pins -of_objects $macros -filter "direction == input"]
set register_clocks [all_registers -edge_triggered -clock_pins]
set register_data [all_registers -edge_triggered -data_pins]
set core_registers {}
foreach pin [all_registers -edge_triggered -clock core_clk -data_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend core_registers $pin }
}
set axil_registers [all_registers -edge_triggered -clock axil_clk -data_pins]

# the register behind s_axis_tready: the start point of its fan-in
set ready_start [get_fanin -to [get_ports s_axis_tready] -startpoints_only -flat]
set ready_cells [get_cells -of_objects $ready_start]
set ready_data [get_pins -of_objects $ready_cells -filter "direction == input && name =~ D"]
if {[llength $ready_data] != 1} { error "expected one register behind s_axis_tready, found [llength $ready_data]" }

set packet_in_ports [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid core_rst_n}]
set packet_out_ports [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set register_in_ports [get_ports {s_axil_* axil_rst_n}]
set register_out_ports [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]

puts "classes of $::env(ODB_FILE) under $::env(SDC_FILE), setup at the slow corner, $parasitics"
puts "register behind s_axis_tready: [get_full_name $ready_cells]"
report_worst_slack -max

proc class {name args} {
  global paths
  puts "\nclass: $name"
  report_checks -path_delay max {*}$args -group_path_count $paths -endpoint_path_count 1 -format end
  report_checks -path_delay max {*}$args -format full_clock_expanded -fields {slew cap fanout}
}

class "register to register" -from $register_clocks -to $core_registers
class "packet in" -from $packet_in_ports -to $register_data
class "admission into the s_axis_tready register" -to $ready_data
class "packet out, register to m_axis" -to $packet_out_ports
class "packet out, m_axis_tready in" -from [get_ports m_axis_tready]
class "from a macro" -from $macros -to $register_data
class "into a macro" -to $macro_pins
class "register port, in" -from $register_in_ports
class "register port, out" -to $register_out_ports
class "register port, axil_clk registers" -to $axil_registers
