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
# a chain first takes the flops within this reach of its slice pin, up to
# this share of its length
set scan_local_reach 150.0
set scan_local_share 0.5

# placement
set place_density 0.60

# Regions by the pins: name, the ports whose pins the region faces, and the
# instances kept in it (names without escapes). Each port's placement queue,
# reservation counters and header ready stand beside its pins, so that valid,
# ready and the output reach them within the port budget. A region reaches
# into the core as far as its cells need at region_use, and at least
# region_min_depth.
set region_use 0.5
set region_min_depth 4.0
set pin_regions {}
for {set port 0} {$port < 8} {incr port} {
  set bay [format {g_bay\[%d\].u_bay} $port]
  lappend pin_regions [list bay$port [list hdr${port}_* plc${port}_*] [list \
    $bay.u_queue.* $bay.accepted* $bay.left* $bay.held* $bay.ready_*]]
}
# the completion leave strobe for the counters is taken at the completion pins
lappend pin_regions [list completion [list cpl_*] [list cpl_leave* cpl_code*]]

# The header buffers' heads and control stand against the bay's east edge,
# centred on the spine, where the X1 arbiters compute their pops. The
# region is spine_height tall and as deep as its cells need.
set x1_regions {}
set x1_members {}
for {set port 0} {$port < 8} {incr port} {
  set bay [format {g_bay\[%d\].u_bay} $port]
  lappend x1_members $bay.head_* $bay.behind_* $bay.read_slot* $bay.write_slot* \
    $bay.pop_seen* $bay.u_head_gate.*
}
lappend x1_regions [list x1 $x1_members]

# The south header and placement pins stop this far short of the bay's east
# edge, which leaves a routing channel at the corner of the first slice.
set south_corner_channel 12.0

# nets into the slices are repeated on the upper layers, with LVT buffers
set block_net_layers M4-M7
set block_net_max_pins 12
set spine_buffer BUFx6f_ASAP7_75t_L
# and so are the header inputs, which run from their pins to the buffer heads
# by the arbiters, and the completion strobe for the counters
set fast_ports {hdr*_valid hdr*_data*}
set fast_cells {cpl_leave* cpl_code*}

# clock tree: a trunk by hand from the clock pin to the spine centre, with a
# repeater every trunk_step, and the tree from there
set clock_port clk
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 100.0
set clock_tree_options {}

# port buffers and hold repair of the input paths, SLVT only
set port_buffer_cell BUFx4f_ASAP7_75t_SL
set input_hold_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set input_hold_barred {*_ASAP7_75t_R *_ASAP7_75t_L}
