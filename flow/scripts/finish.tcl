source flow/scripts/common.tcl
open_stage route

# fillers after routing: they carry rails only, so the wires stay clean
filler_placement $fill_cells
connect_supplies
check_placement -verbose
save_stage final
