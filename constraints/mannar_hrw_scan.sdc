set scan_period 10000

# core_clk and axil_clk both shift at 100 MHz, edge aligned
create_clock -name core_clk -period $scan_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name axil_clk -period $scan_period [get_ports axil_clk]
set_clock_uncertainty -setup 27 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# scan mode: shift is on, so every flop loads from its chain and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/mannar_hrw_ports.sdc

# every port has 40% of the period
set budget [expr {0.4 * $scan_period}]
foreach {reference hold_reference ports} [list $core_reference $core_hold_reference [concat $packet_in $packet_out_ready $core_scan_in] \
                                $axil_reference $axil_hold_reference [concat $register_in $axil_scan_in]] {
  set_input_delay {*}$reference -max $budget $ports
  set_input_delay {*}$hold_reference -min 0 $ports
}
foreach {reference hold_reference ports} [list $core_reference $core_hold_reference [concat $packet_in_ready $packet_out $core_scan_out] \
                                $axil_reference $axil_hold_reference [concat $register_out $axil_scan_out]] {
  set_output_delay {*}$reference -max $budget $ports
  set_output_delay {*}$hold_reference -min 0 $ports
}
