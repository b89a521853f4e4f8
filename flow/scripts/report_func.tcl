source flow/scripts/common.tcl
source flow/scripts/timing_report.tcl

# the placed layout in the functional mode that sign-off times
load_libraries
read_db $build/place.odb
read_sdc flow/constraints/${top}_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
timing_report $build/reports func
