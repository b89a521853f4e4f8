create_clock -name clk -period 640 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

set_max_transition 140 [current_design]
set_max_transition -clock_path 60 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads, clocks and scan ports included
if {![info exists ::env(MSR_VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the clock arrival at the register that
# at_mean_arrival picks in a session of this level alone, with the slices
# timed by their views as hardened partitions: the register nearest the mean
# arrival over the top's own registers, at each corner. The slices' registers
# do not count. Flat timing reads these constraints as such a session
# resolved them, so it counts from the same register.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# header and placement ports
set_input_delay {*}$core -max 290 [get_ports {hdr*_valid hdr*_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {hdr*_valid hdr*_data[*]}]
set_output_delay {*}$core -max 290 [get_ports {hdr*_ready}]
set_output_delay {*}$core -min 0 [get_ports {hdr*_ready}]
set_input_delay {*}$core -max 290 [get_ports {plc*_ready}]
set_input_delay {*}$core -min 0 [get_ports {plc*_ready}]
set_output_delay {*}$core -max 290 [get_ports {plc*_valid plc*_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {plc*_valid plc*_data[*]}]

# posting and completion ports
set_input_delay {*}$core -max 320 [get_ports {post_valid post_data[*] cpl_ready}]
set_input_delay {*}$core -min 0 [get_ports {post_valid post_data[*] cpl_ready}]
set_output_delay {*}$core -max 320 [get_ports {post_ready cpl_valid cpl_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {post_ready cpl_valid cpl_data[*]}]

# spray ports
set_input_delay {*}$core -max 260 [get_ports {spray_req_valid spray_req_data[*] spray_gnt_ready spray_weight[*]}]
set_input_delay {*}$core -min 0 [get_ports {spray_req_valid spray_req_data[*] spray_gnt_ready spray_weight[*]}]
set_output_delay {*}$core -max 260 [get_ports {spray_req_ready spray_gnt_valid spray_gnt_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {spray_req_ready spray_gnt_valid spray_gnt_data[*]}]

# ring ports
set_input_delay {*}$ring -max 1600 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 1600 [get_ports {ring_out_valid ring_out_data[*] ring_out_live}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*] ring_out_live}]

# Scan ports carry nothing while scan_en is low; the chains end beside
# their ports, so 100 ps outside the block is ample. Chains 0 to 15 shift on clk, chain 16 on ring_clk.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 100 [get_ports {scan_in[16]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring -max 100 [get_ports {scan_out[16]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[16]}]

# The resets are asynchronous and enter through synchronisers: bound the
# wire to the first stage to one core period and drop the hold check.
set_max_delay 640 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The two clocks are asynchronous and every crossing is synchronised:
# bound each crossing wire to one core period, without a hold check.
set_max_delay 640 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 640 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
