# functional mode of the 1.1 GHz grade
set core_period 909
set axil_period 1818
source constraints/mannar_hrw_func_common.sdc
