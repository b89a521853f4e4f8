create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

set_max_transition 140 [current_design]
set_max_transition -clock_path 60 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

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

# every port has 3 ns in shift mode; chain 16 and the ring ports are on ring_clk
set ring_ports [get_ports {ring_in_valid ring_in_data[*] scan_in[16]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] ring_out_live scan_out[16]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n ring_rst_n ring_in_valid scan_in[16]} && ![string match ring_in_data* [get_full_name $port]]} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {![string match ring_out* [get_full_name $port]] && [get_full_name $port] ne "scan_out[16]"} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 3000 $ring_ports
set_input_delay {*}$ring -min 0 $ring_ports
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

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
