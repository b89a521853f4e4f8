set top msr_top
set flow_sdc flow/constraints/msr_top_flow.sdc
set block msr_slice

# floorplan
set bay_width 127.0
set block_channel 10.0
set block_columns 4
set edge_margin 5.0
set spine_height 95.0
set top_utilisation 0.55
set core_margin 1.08
set block_halo 2.0
set pin_layer_vertical M5
set pin_layer_horizontal M4

# routing
set min_layer M2
set max_layer M7

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 10.8
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 21.6

# scan
set scan_chains 17
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en

# placement
set place_density 0.60
