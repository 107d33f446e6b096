# functional mode of either grade: the grade's file sets core_period and axil_period (ps) and sources this one

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axil_clk, divided by two outside the block and edge aligned with core_clk
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]
set_clock_uncertainty -setup 27 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# functional mode: scan shift is off, so every scan mux passes functional data
set_case_analysis 0 [get_ports scan_en]

source constraints/mannar_hrw_ports.sdc

# packet in, from the traffic manager
set_input_delay {*}$core_reference -max 455 $packet_in
set_input_delay {*}$core_hold_reference -min 0 $packet_in
set_output_delay {*}$core_reference -max 455 $packet_in_ready
set_output_delay {*}$core_hold_reference -min 0 $packet_in_ready

# packet out, to the MAC
set_output_delay {*}$core_reference -max 365 $packet_out
set_output_delay {*}$core_hold_reference -min 0 $packet_out
set_input_delay {*}$core_reference -max 365 $packet_out_ready
set_input_delay {*}$core_hold_reference -min 0 $packet_out_ready

# register port
set_input_delay {*}$axil_reference -max 900 $register_in
set_input_delay {*}$axil_hold_reference -min 0 $register_in
set_output_delay {*}$axil_reference -max 900 $register_out
set_output_delay {*}$axil_hold_reference -min 0 $register_out

# scan chains, 40% of the period of the chain's clock
set_input_delay {*}$core_reference -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_hold_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_hold_reference -min 0 $core_scan_out
set_input_delay {*}$axil_reference -max [expr {0.4 * $axil_period}] $axil_scan_in
set_input_delay {*}$axil_hold_reference -min 0 $axil_scan_in
set_output_delay {*}$axil_reference -max [expr {0.4 * $axil_period}] $axil_scan_out
set_output_delay {*}$axil_hold_reference -min 0 $axil_scan_out
