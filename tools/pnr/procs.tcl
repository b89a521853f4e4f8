# The router's own commands and options, behind the procedures that the
# layout scripts call. flow/scripts/common.tcl defines plain stand-ins.

# limits of the clock tree builder
proc tree_limits {} {
  list -max_slew $::clock_slew -max_skew $::clock_skew -no_inverters
}

# keeps nets on a range of routing layers, through the repairs and routers
proc keep_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Hold repair also pads ends that already meet the margin, which an ECO
# must not pay for in added cells.
proc eco_hold_options {} {
  list -hold_missed_only
}

# the walks along the netlist from and to pins, under OpenSTA's names
if {[info commands all_fanout] eq ""} {
  proc all_fanout {args} { get_fanout {*}$args }
}
if {[info commands all_fanin] eq ""} {
  proc all_fanin {args} { get_fanin {*}$args }
}
