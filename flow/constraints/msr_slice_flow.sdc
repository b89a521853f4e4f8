set layout_times_scan 1
source [file join [file dirname [info script]] msr_slice_func.sdc]

# The layout leaves scan_en free, so that repair also sees the shift paths.
# It is static in functional operation and shifts at 10 ns, so its setup
# check gets four core cycles, with the hold check kept at the launch edge.
unset_case_analysis [get_ports scan_en]
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]
