# every supply pin of the macros and taps reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
