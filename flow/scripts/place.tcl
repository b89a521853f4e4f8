source flow/scripts/common.tcl
source flow/scripts/scan_stitch.tcl
open_stage scan
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# placement for the scan order, then the chains
global_placement -density $place_density
source flow/scripts/chains_$level.tcl

estimate_parasitics -placement
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
# setup repair without the finish that would touch the clock tree, which is not built yet
repair_timing -setup -skip_last_gasp
detailed_placement
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/grid_$net.rpt
}
check_placement -verbose

save_stage place
report_cell_mix $build/reports/cell_mix_place.txt

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
source flow/scripts/timing_report.tcl
timing_report $build/reports place

# congestion from a global route
global_route -allow_congestion -verbose -congestion_report_file $build/reports/congestion.rpt
