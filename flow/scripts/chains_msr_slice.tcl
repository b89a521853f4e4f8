set chains [cut_into [serpentine [scan_flops] $scan_band] $scan_chains]
set chains [lmap chain $chains { fix_chain_end $chain }]
set index 0
foreach chain $chains {
  stitch $chain [port_net "$scan_in_port\[$index\]"] "$scan_out_port\[$index\]"
  incr index
}
write_chains $build/reports/scan_chains.txt $chains
