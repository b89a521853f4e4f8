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
# The first global route leaves 1 to 3 tracks of overflow where the spine's
# wires turn into the bay beside the first slices' corners (route-6,
# place-12, place-13); detailed routing cleared it with no marker in route-6.
set overflow_allowed 5
# The top skips the slew repair round after detailed routing. Its route
# then left 22 markers where the spine meets the bay (route-8, 755 nets
# taken up again), and 23 with a 5% margin (route-9, 332 nets), while the
# first route closed there. The B0 ECO repairs the slew instead.
set route_repair_round 0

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
# instances kept in it (names without escapes). Each port's capture registers,
# ready, reservation counters, leave strobe and placement queue with its output
# stage stand beside its pins, so that every input pin reaches its register
# within the port budget. A region reaches into the core as far as its cells
# need at region_use, and at least region_min_depth.
set region_use 0.5
set region_min_depth 4.0
set pin_regions {}
for {set port 0} {$port < 8} {incr port} {
  set bay [format {g_bay\[%d\].u_bay} $port]
  lappend pin_regions [list bay$port [list hdr${port}_* plc${port}_*] [list \
    $bay.u_queue.* $bay.hdr_*_q* $bay.reserved* $bay.held* $bay.plc_*_q*]]
}
# The posting capture registers and the completion output stage, with the
# completion leave strobe for the counters, share one region, since the two
# ports' pins interleave on the east edge.
lappend pin_regions [list host [list post_* cpl_*] [list u_post.post_*_q* cpl_leave* cpl_code* u_cpl.*.g_output.*]]
# and the spray request, weight and grant registers at theirs
lappend pin_regions [list spray [list spray_*] [list u_spray.spray_*_q* u_spray.u_queue.*]]

# The header buffers stand against the bay's east edge, centred on the spine,
# where the X1 arbiters compute their pops. The region is spine_height tall
# and as deep as its cells need at x1_region_use. At 0.5 the four-entry
# buffers left 2 tracks of overflow on M6 at the region's east edge, where
# the spine wires leave it (route-6).
set x1_region_use 0.4
set x1_regions {}
set x1_members {}
for {set port 0} {$port < 8} {incr port} {
  set bay [format {g_bay\[%d\].u_bay} $port]
  lappend x1_members $bay.u_buffer.* $bay.pop_seen*
}
lappend x1_regions [list x1 $x1_members]

# The south header and placement pins stop this far short of the bay's east
# edge, which leaves a routing channel at the corner of the first slice.
set south_corner_channel 12.0

# Nets into the slices run on the upper layers with an LVT repeater at least
# every 150 um, about 32 ps a 100 um and 64 ps of slew at SS on M4-M5 and
# M6-M7 alike (make wire-figures). Longer steps are hardly faster and break
# the 110 ps slew margin at 200 um.
set block_net_layers M4-M7
set block_net_max_pins 12
set spine_buffer BUFx6f_ASAP7_75t_L
set repeater_step 150.0
# and so are the captured headers, which run from their registers at the
# pins to the buffers by the arbiters, and the leave strobes for the counters
set fast_cells {g_bay*.u_bay.hdr_valid_q* g_bay*.u_bay.hdr_data_q* g_bay*.u_bay.plc_leave_q* g_bay*.u_bay.plc_code_q* cpl_leave* cpl_code*}

# clock tree: a trunk by hand from the clock pin to the spine centre, with a
# repeater every trunk_step, and the tree from there
set clock_port clk
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# The trunk takes M6-M7 with a repeater every 100 um, 33 ps a 100 um at SS
# (make wire-figures). Steps of 150 um read 49 ps of slew on the empty die
# but 89 ps in the routed top, beside its straps, against the 60 ps limit.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 100.0
set trunk_layers M6-M7
set clock_tree_options {}

# data nets repaired to 110 ps of the 140 ps limit, as in the slice
set slew_margin 21

# Hold margin: the 5 ps that B0 adds, and 5 ps for the flow's hold slack over
# sign-off's, measured in the slice (4.8 ps at most in route-2)
set hold_margin 10
# the delay cells with the most delay per area at FF
set hold_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# port buffers and registers SLVT, and hold repair of the port paths
set port_buffer_cell BUFx4f_ASAP7_75t_SL
set port_register_flavour SL
set output_hold_last 1
# The port paths' delay cells are LVT: SLVT ones put the top at 36 to 38% of
# SLVT cells (trials 9 and 11), against the 35% limit, and the port windows
# held with LVT (trial 14).
set input_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set input_hold_barred {*_ASAP7_75t_R *_ASAP7_75t_SL}


# Repair order and choices at the top, from the trials of route-11 (each
# judged at the repaired global route against route-10's -154 ps):
# - the port budgets' reference register is chosen again once the wires
#   stand, as the sign-off reads its constraints after the parasitics;
set budgets_with_wires 1
# - the input paths stay out of setup repair, which padded them again with
#   RVT buffers at FF after speeding up their delay cells for SS;
set input_paths_out_of_setup 1
# - the port paths are padded once, on the global routes, with their slew
#   repaired before that round and not after it, and their hold comes first
#   where the pad costs setup;
set port_hold_on_routes 1
set port_hold_last 1
set port_hold_first 1
# - setup repair runs once more after the last slew repair, and from the
#   tree on it may take out buffers that do not pay (the spine's repeater
#   chains had 12 to 16 stages over some 450 um);
set setup_after_design 1
set late_buffer_removal 1
# - the clock gates are SLVT, so that gated and free branches keep their
#   balance from SS to FF (hold cells 6.4% against 7.2% of cell area);
set clock_gate_flavour SL
# - and of size x2: route-18's ICGx1 gates drove some 25 um of wire to the
#   first buffer of their branch, which read up to 68.0 ps of slew at SS on
#   the routed wires, against the 60 ps clock limit; ICGx2 read 37.0 ps on
#   the same wires;
set clock_gate_drive ICGx2
# - and a tree net whose loads read over 50 ps with the wires estimated after
#   the tree is split in two, a copy of its buffer driving the far half:
#   with the gates at x2, bays' gated branches read up to 75 ps so, one
#   buffer driving leaf buffers in two columns 42 um apart;
set clock_split_slew 50
# - the logic between input ports and their registers is SLVT.
set port_logic_flavour SL

# After routing, the input paths' delay cells are set again from the
# extracted wires (flow/scripts/port_windows.tcl): route-11's top met hold at
# FF by up to 44.6 ps on input paths that missed setup at SS by 26.5 ps, and
# missed hold by 5.4 ps on others. Each round steps down delay cells on the
# ends under the setup target, as far as the hold margin allows, pads the
# ends under the hold margin, and routes the changed nets again. Its hold
# margin is the 5 ps that B0 adds and 1 ps for the flow's hold slack over
# sign-off's on the top's port paths (0.4 ps at cpl_ready in route-11).
set port_window_rounds 2
set port_window_setup_target 3.0
set port_window_hold_margin 6.0
# The rounds take output paths too, whose delay cells come from the main hold
# repair: route-21's tree left the completion and placement outputs from
# their read_slot registers up to 2.5 ps short at SS behind HB3xp67 cells
# (83 ps each at SS) that their hold at FF had been given.
set port_window_outputs 1
set port_window_output_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Below the smallest delay cell a path may take a plain buffer: route-21's
# plc6_ready path into its bay's output stage stayed 2.2 ps short at SS
# behind three HB1xp67 cells, with 15.3 ps of hold, too little to lose one.
set port_window_fast_buffer BUFx2_ASAP7_75t_SL
# A delay cell that a failing input path shares with other ends may be
# stepped down while those ends stay within 20 ps under the hold margin,
# which the pads before their registers then restore: route-14's ready
# inputs missed setup by up to 23.5 ps behind shared delay cells (a trial on
# its routed top met every input path with 41 steps and 35 pads).
set port_window_pad_reach 20.0
# and cells on the paths still short are sized, the clock tree and delay
# cells held (spine paths 7 to 17 ps short at SS in route-12's sign-off)
set port_window_sizing 1
# Data nets over the slew limit are repaired first, to 5% under it: route-12
# had 103 pins over 140 ps at SS in sign-off, where the slew repair on the
# global routes had aimed at 110 ps.
set port_window_slew_margin 5
