# the layout is closed at the 1.2 GHz grade, which leaves the 1.1 GHz grade its margin
source constraints/mannar_hrw_1200_func.sdc

# the flow leaves scan shift free, so that shift paths are timed and get hold repair
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_reference -max [expr {0.4 * $core_period}] $scan_enable
set_input_delay {*}$core_hold_reference -min 0 $scan_enable
