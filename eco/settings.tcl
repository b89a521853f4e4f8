# The B0 ECO's settings by level: its rounds of repair, each after the first
# timed on the wires of the round before, and the overflow in tracks that its
# incremental global route may end with.
#
# The top's ECO on route-11 ended its global route 29 tracks over the
# router's adjusted capacity at the spine's south edge (eco-3), where the
# router still reported free tracks, and a scratch run with that stop lifted
# routed in detail with 0 markers; the stage fails on any router marker. Its
# slew repair on A0's parasitics left 116 nets over 110 ps once routed, which
# a second round on the extracted wires takes up.
#
# At the top, the slew repair's buffers are LVT: on route-13 it took 286 RVT
# BUFx2 cells, and on route-11 the RVT buffers on the spine paths from the
# slices into the placement crossbar cost 76 ps of setup at SS (eco-4).
#
# Router markers left after the detailed route's calls are cleared by
# routing the nets that they name again, from a new incremental global
# route, up to marker_clearings times: on route-13 the top's detailed route
# kept 13 markers (7 shorts, 6 end-of-line spacings on M5 to M7) between
# pairs of nets at the spine's south edge after three calls (eco-7).
#
# Markers that outlast the clearings are taken up by routing every signal
# net again (reroute_all): on route-15's top 7 to 12 markers stayed at
# u_slice0's north-west corner after the clearings (eco-8).
#
# The tracks beside the wires of the clock nets named under clear_clock_nets
# are kept free of signal wires while B0 routes: the top's trunk, halves,
# taps and split tree nets, which the flow builds by hand, about 100 um
# each. When the ECO routed every signal net again, wires laid on those
# tracks raised the nets' coupling capacitance by up to 75% and put 7 clock
# pins over 60 ps at SS (eco-11, 74.1 ps at clktrunk_3/A against 54.7 ps at
# worst in A0). The tree builder's double-spacing rule on those nets did not
# keep the rerouted wires off (trial eco-12a).
proc eco_setting {key} {
  set settings {
    msr_slice {rounds 1 overflow_allowed 0 slew_barred {} marker_clearings 2 reroute_all 0 clear_clock_nets {}}
    msr_top {rounds 2 overflow_allowed 40 slew_barred {BUF*_ASAP7_75t_R} marker_clearings 2 reroute_all 1
      clear_clock_nets {clktrunk_*_net clkhalf_*_net clktap_*_net clksplit_*_net}}
  }
  dict get $settings $::level $key
}
