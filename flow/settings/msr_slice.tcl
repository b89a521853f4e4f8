set top msr_slice
set flow_sdc flow/constraints/msr_slice_flow.sdc

# floorplan
set utilisation 0.62
# The tree, port buffers and repair add cells after the floorplan. The core
# is sized for the routed cells and taps, taken as this multiple of the
# synthesized cell area after the scan swap.
set routed_growth 1.22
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
set memory_strap_width 0.216
set memory_strap_spacing 0.072
set memory_strap_pitch 2.88
# the kit's rule that the memory straps' vias take, and the via that replaces
# them: one V4 bar, with M4 0.072 um high inside the memory's 0.096 um bar
set memory_strap_rule M5_M4widePWR0p864
set memory_strap_via {
  M4 {-0.108 -0.036 0.108 0.036}
  V4 {-0.108 -0.012 0.108 0.012}
  M5 {-0.108 -0.036 0.108 0.036}
}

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
# memories 10 to 35 ps ahead of the registers' mean arrival, at most 60 ps of
# skew with the latest register
set memory_clock_lead {10 35}
set memory_branch_slower {BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
# A branch buffer drives at most four memories' buffers, and is made smaller
# for the lead only while its loads' slew, estimated at placement, stays
# within 45 ps, against the 60 ps clock limit. One branch over a lane's eight
# memories, made smaller for the lead, read up to 86.2 ps on the routed
# slice (route-18); two branches of four read 37.5 and 38.7 ps estimated and
# at most 36.5 ps routed (route-19).
set memory_branch_size 4
set memory_branch_slew 45

# Hold margin: the 5 ps that B0 adds, and 5 ps for the flow's hold slack over
# sign-off's at any endpoint (4.8 ps at most in route-2).
set hold_margin 10
# the delay cells with the most delay per area at FF
set hold_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# data nets repaired to 110 ps of the 140 ps limit, the A0 margin that keeps
# the B0 transition limit within reach of a small ECO
set slew_margin 21

# Setup is repaired 10 ps past the target: the flow's two-corner timing read
# the input paths up to 7 ps better than the sign-off's one-corner sessions.
set setup_margin 10

# port buffers and registers, and hold repair of the port paths, SLVT only
set port_buffer_cell BUFx4f_ASAP7_75t_SL
set port_register_flavour SL
set output_hold_last 1
set input_hold_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set input_hold_barred {*_ASAP7_75t_R *_ASAP7_75t_L}
