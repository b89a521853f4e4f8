# Chain 2s + c leaves chain c of slice s at its scan_out pin and ends at the
# top's scan_out port of the same index, on the north edge above the bay; it
# first takes the top's flops around that slice pin, then a strip of the rest
# from south to north. Chain 16 holds the ring_clk flops.
set core_flops {}
set ring_flops {}
foreach inst [scan_flops] {
  set clock [clock_port $inst]
  if {$clock ni {clk ring_clk}} {
    error "[$inst getName] is clocked from '$clock'"
  }
  if {$clock eq "ring_clk"} {
    lappend ring_flops $inst
  } else {
    lappend core_flops $inst
  }
}

set slice_chains [expr {$scan_chains - 1}]
set total [llength $core_flops]

# which slice pin each chain leaves, from the top's scan_in nets
set source {}
foreach inst [instances_of $block] {
  foreach c {0 1} {
    set net [[$inst findITerm "$scan_in_port\[$c\]"] getNet]
    regexp {\[([0-9]+)\]} [$net getName] -> chain
    dict set source $chain [$inst findITerm "$scan_out_port\[$c\]"]
  }
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  list [microns $x] [microns $y]
}

# flops near a slice pin go to its chain, nearest first, up to a share of
# the chain
set starts {}
set lengths {}
set local {}
for {set chain 0} {$chain < $slice_chains} {incr chain} {
  set box [[dict get $source $chain] getBBox]
  lappend starts [list [microns [$box xCenter]] [microns [$box yCenter]]]
  lappend lengths [expr {($total * ($chain + 1)) / $slice_chains - ($total * $chain) / $slice_chains}]
  dict set local $chain {}
}
set nearest {}
foreach inst $core_flops {
  lassign [place_of $inst] x y
  set best -1
  set best_distance 0
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    lassign [lindex $starts $chain] start_x start_y
    set distance [expr {abs($x - $start_x) + abs($y - $start_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $chain
      set best_distance $distance
    }
  }
  lappend nearest [list $best_distance $best $inst]
}
set pool {}
foreach entry [lsort -real -index 0 $nearest] {
  lassign $entry distance chain inst
  if {$distance <= $scan_local_reach
      && [llength [dict get $local $chain]] < $scan_local_share * [lindex $lengths $chain]} {
    dict lappend local $chain $inst
  } else {
    lappend pool $inst
  }
}

# bands across the sweep, alternating in direction
proc sweep {insts band axis descending} {
  set keyed {}
  foreach inst $insts {
    lassign [place_of $inst] x y
    if {$axis eq "x"} {
      set row [expr {int($x / $band)}]
      set along $y
    } else {
      set row [expr {int($y / $band)}]
      set along $x
    }
    if {$descending} { set row [expr {-$row}] }
    if {$row % 2} { set along [expr {-$along}] }
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# The rest is cut into strips by x. Chains that leave their local flops
# furthest east take the eastern strips; each strip runs south to north.
set ends {}
for {set chain 0} {$chain < $slice_chains} {incr chain} {
  set flops [sweep [dict get $local $chain] $scan_band x 1]
  dict set local $chain $flops
  set end_x [lindex $starts $chain 0]
  if {[llength $flops]} {
    set end_x [lindex [place_of [lindex $flops end]] 0]
  }
  lappend ends [list $chain $end_x]
}
set pool [lmap entry [lsort -real -index 0 [lmap inst $pool { list [lindex [place_of $inst] 0] $inst }]] { lindex $entry 1 }]
set chains {}
set strips {}
set taken 0
foreach entry [lsort -real -decreasing -index 1 $ends] {
  set chain [lindex $entry 0]
  set size [expr {[lindex $lengths $chain] - [llength [dict get $local $chain]]}]
  set high [expr {[llength $pool] - $taken}]
  dict set strips $chain [sweep [lrange $pool [expr {$high - $size}] [expr {$high - 1}]] $scan_band y 0]
  incr taken $size
}
for {set chain 0} {$chain < $slice_chains} {incr chain} {
  set piece [fix_chain_end [concat [dict get $local $chain] [dict get $strips $chain]]]
  stitch $piece [[dict get $source $chain] getNet] "$scan_out_port\[$chain\]"
  lappend chains $piece
}
set ring_chain [fix_chain_end [serpentine $ring_flops $scan_band]]
stitch $ring_chain [port_net "$scan_in_port\[$slice_chains\]"] "$scan_out_port\[$slice_chains\]"
lappend chains $ring_chain
write_chains $build/reports/scan_chains.txt $chains

# the slices' own chain lengths, from the slice's report
set slice_lengths {}
set report [open $::env(BLOCK_VIEWS)/scan_chains.txt]
gets $report
while {[gets $report line] >= 0} {
  lappend slice_lengths [lindex $line 1]
}
close $report
set out [open $build/reports/scan_chains.txt a]
puts $out ""
puts $out "slice chains [join $slice_lengths { }]: chains 0 to [expr {$slice_chains - 1}] are longer by these"
close $out
