# functional mode of the 1.2 GHz grade: the same budgets in ps, on the shorter periods
set core_period 833
set axil_period 1666
source constraints/mannar_hrw_func_common.sdc
