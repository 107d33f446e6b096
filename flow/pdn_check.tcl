# every supply shape joins its net, macros' pins included
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
