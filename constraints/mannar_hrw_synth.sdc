# Synthesis keeps the constraints of release 2.0, the 1.1 GHz grade with scan shift free, so that
# the netlist keeps its size within the outline's starting utilization. Sizing for 833 ps is left
# to placement and repair.
source constraints/mannar_hrw_func.sdc

unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_reference -max [expr {0.4 * $core_period}] $scan_enable
set_input_delay {*}$core_hold_reference -min 0 $scan_enable
