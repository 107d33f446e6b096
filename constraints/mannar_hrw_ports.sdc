# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are characterised at the typical corner only, so their delay arcs take twice
# the derate. Their setup and hold checks are not derated, and macro-pin slack is an estimate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port groups
set packet_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid core_rst_n}]
set packet_in_ready [get_ports s_axis_tready]
set packet_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set packet_out_ready [get_ports m_axis_tready]
set register_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready axil_rst_n}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set axil_scan_in [get_ports {scan_in[15]}]
set axil_scan_out [get_ports {scan_out[15]}]
set scan_enable [get_ports scan_en]

# port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set axil_reference [at_mean_arrival axil_clk]
# A session with both corners loaded takes one register for both. The flow's hold ECO, which
# checks hold at FF and setup at SS, names in ::port_references the register that a session of
# that corner alone takes (clock, then setup and hold), and the minimum delays count from the
# hold one. Elsewhere both are the register above.
set core_hold_reference $core_reference
set axil_hold_reference $axil_reference
if {[info exists ::port_references]} {
  set core_reference [dict get $::port_references core_clk setup]
  set core_hold_reference [dict get $::port_references core_clk hold]
  set axil_reference [dict get $::port_references axil_clk setup]
  set axil_hold_reference [dict get $::port_references axil_clk hold]
}
