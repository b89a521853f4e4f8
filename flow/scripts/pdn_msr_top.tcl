source flow/scripts/common.tcl
source flow/scripts/grid_msr_top.tcl
open_stage floorplan

connect_supplies
define_top_grid
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/reports/grid_$net.rpt
}

save_stage pdn
