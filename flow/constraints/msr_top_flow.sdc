source [file join [file dirname [info script]] msr_top_func.sdc]

# The layout leaves scan_en free, so that repair also sees the shift paths.
# It is static in functional operation and shifts at 10 ns, so its setup
# check gets four core cycles, with the hold check kept at the launch edge.
unset_case_analysis [get_ports scan_en]
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]

# The ring chain shifts on ring_clk, which the shift mode times. In the
# layout the clk-based input delay of scan_en would meet the 640 ps crossing
# bound to ring_clk, a path that no mode has, and repair would chase it.
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
