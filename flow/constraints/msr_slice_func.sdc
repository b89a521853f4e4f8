create_clock -name clk -period 640 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

set_max_transition 140 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# ocv, with twice the margin on the memories, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeram7_128x64 fakeram7_64x28 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

set data_inputs [all_inputs -no_clocks]
if {![info exists ::env(MSR_VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Spine budget: X2 reaches the far column's pins 470 um away through LVT
# repeaters every 150 um at 31 ps a 100 um, so about 225 ps with its
# clock-to-output, and Y1 is that wire plus about 70 ps of queue select and
# setup. With the derates on both clock paths and the uncertainty, the top
# needs under 300 ps either way: inputs and outputs take 380 ps outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 380 $data_inputs
# Every input but the scan ports is driven by a register at the top (valid
# and credit return, and the registered reset tree), so its outside path is
# at least a register's clock-to-output at FF, 24.8 ps for the fastest flop
# that the flow uses. The hold budget keeps 20 ps of it.
set_input_delay {*}$outside -min 20 [get_ports {hdr_valid hdr_data[*] post_valid post_data[*] cpl_credit plc_credit rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 380 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# the layout times the scan paths in this mode too, so that their hold is repaired
if {![info exists ::layout_times_scan]} {
  # the chains carry no data while scan_en is low: left to the shift mode
  set_false_path -from [get_ports {scan_in[*]}]
  # as above, for the chain ends
  set_false_path -to [get_ports {scan_out[*]}]
}
