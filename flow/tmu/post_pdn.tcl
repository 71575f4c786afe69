source $::env(TMU_FLOW)/pins.tcl
source $::env(TMU_FLOW)/mesh.tcl

# SUPPLY CHECK
# Every supply shape and every placed pin must be joined to the grid. The cells are not placed yet,
# so they are left out here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
