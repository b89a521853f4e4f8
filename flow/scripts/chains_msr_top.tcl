# Chain 2s + c runs through chain c of slice s and then through a share of
# the top's clk flops; chain 16 holds the ring_clk flops.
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
set pieces [cut_into [serpentine $core_flops $scan_band] $slice_chains]

# which slice pin each chain enters, from the top's scan_in nets
set source {}
foreach inst [instances_of $block] {
  foreach c {0 1} {
    set net [[$inst findITerm "$scan_in_port\[$c\]"] getNet]
    regexp {\[([0-9]+)\]} [$net getName] -> chain
    dict set source $chain [$inst findITerm "$scan_out_port\[$c\]"]
  }
}

# each chain takes the unclaimed piece that starts nearest its slice
proc distance {inst pin} {
  lassign [$inst getLocation] x y
  set box [$pin getBBox]
  expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}
}
set free {}
for {set i 0} {$i < [llength $pieces]} {incr i} {
  lappend free $i
}
set chains {}
for {set chain 0} {$chain < $slice_chains} {incr chain} {
  set pin [dict get $source $chain]
  set best [lindex [lsort -integer -index 1 [lmap i $free { list $i [distance [lindex $pieces $i 0] $pin] }]] 0 0]
  set free [lsearch -all -inline -not -exact $free $best]
  set piece [fix_chain_end [lindex $pieces $best]]
  stitch $piece [$pin getNet] "$scan_out_port\[$chain\]"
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
