set top msr_slice
set flow_sdc flow/constraints/msr_slice_flow.sdc

# floorplan
set utilisation 0.62
set aspect_ratio 0.906
set core_margin 1.08
set macro_halo 2.0
set macro_channel 12.0
set merge_gap 12.0
set tag_margin 8.0
set spine_edge top
set pin_layer M5
set pin_side_layer M4
set clock_port clk

# routing
set min_layer M2
set max_layer M6

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 3.6
set m6_width 0.288
set m6_pitch 2.7
# At 0.216 um the kit's via rules cut V4 as one bar across the strap, which
# carries as much as eight single cuts.
set memory_strap_width 0.216
set memory_strap_spacing 0.072
set memory_strap_pitch 2.88

# scan
set scan_chains 2
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en

# placement
set place_density 0.70

# clock tree
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_tree_options {}
set memory_clock_buffer BUFx16f_ASAP7_75t_SL

# data nets repaired to 110 ps of the 140 ps limit, the A0 margin that keeps
# the B0 transition limit within reach of a small ECO
set slew_margin 21

# Setup is repaired 10 ps past the target: the flow's two-corner timing read
# the input paths up to 7 ps better than the sign-off's one-corner sessions.
set setup_margin 10

# port buffers and hold repair of the input paths, SLVT only
set port_buffer_cell BUFx4f_ASAP7_75t_SL
set input_hold_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set input_hold_barred {*_ASAP7_75t_R *_ASAP7_75t_L}
