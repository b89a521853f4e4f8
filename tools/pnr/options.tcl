# The top's setup repair gives up early (RSZ-9960) while its worst ends miss by
# over 10% of the period, and leaves small cells on paths that it could close.
# Its core is mostly free, so area is cheap there: the repair goes on to the ends
# within reach and buys speed at twenty times the stock price of area.
if {$::level eq "msr_top"} {
  set_opt_config -close_reachable 1 -area_per_period 20 -effort high
}

# The router's repair also buffers nets into and over hardened blocks against
# crosstalk, which no limit of this design asks for. At the top that cut the
# long spine wires into short stages of small buffers, and slowed them by
# more than half, so those cures are off there.
if {$::level eq "msr_top"} {
  set_signoff_parts -noise_cures 0
}
# The top's setup repair may take out buffers that do not pay (the flow's
# late buffer removal), which could take the port buffers that sign-off asks
# for; this keeps them.
if {$::level eq "msr_top"} {
  set_opt_config -keep_port_buffers 1
}
