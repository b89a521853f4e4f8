source scripts/targets/common.tcl

# a level's parasitics as SPEF, for flat timing
need $target_db
load_libraries
read_db $target_db
figure spef [load_parasitics]
finish
