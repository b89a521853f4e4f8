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
# counters and input buffer control stand beside its pins, so that valid,
# ready and the output reach them within the port budget. A region reaches
# into the core as far as its cells need at region_use.
set region_use 0.5
set pin_regions {}
for {set port 0} {$port < 8} {incr port} {
  set bay [format {g_bay\[%d\].u_bay} $port]
  lappend pin_regions [list bay$port [list hdr${port}_* plc${port}_*] [list \
    $bay.u_queue.* $bay.accepted* $bay.left* \
    $bay.u_skid.in_ready* $bay.u_skid.out_valid* $bay.u_skid.spare_valid*]]
}

# nets into the slices are repeated on the upper layers, with LVT buffers
set block_net_layers M4-M7
set block_net_max_pins 12
set spine_buffer BUFx6f_ASAP7_75t_L
