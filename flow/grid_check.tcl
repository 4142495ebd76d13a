# Supply connectivity after the grid is built

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
