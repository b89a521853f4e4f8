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
proc eco_setting {key} {
  set settings {
    msr_slice {rounds 1 overflow_allowed 0}
    msr_top {rounds 2 overflow_allowed 40}
  }
  dict get $settings $::level $key
}
