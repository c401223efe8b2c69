# SUPPLY CONNECTIVITY
# Every macro supply pin must reach the grid and the grid its block pins; a miss
# stops the flow. Cells have no legal place yet, so only the grid is judged.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
