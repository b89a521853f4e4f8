# The top's constraints as a session of the top alone resolves them, for
# flat timing to read. The slices are timed by their views, as hardened
# partitions, and the parasitics are read before the constraints, so
# at_mean_arrival picks the register nearest the mean arrival over the top's
# own registers at this corner, as it does wherever the top is timed by
# itself. Flat timing links the slices' registers too, which would move that
# mean; it reads the file written here instead of the source constraints, so
# that the port budgets count from one register in every timing of the block.
set corner $::env(FLOW_CORNER)
set mode $::env(FLAT_MODE)
set target_out $::env(TARGET_OUT)
set stage $::env(FLAT_STAGE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_views $::env(FLAT_SLICE_VIEWS)
set sdc $::env(FLAT_SDC)
set resolved $::env(FLAT_RESOLVED_SDC)
source flow/settings/common.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

file mkdir $target_out
set figures [open $target_out/port_reference_${stage}_${corner}_$mode.txt w]
set misses 0
proc figure {key value} {
  puts $::figures "$key $value"
  puts "$key $value"
}
proc miss {text} {
  puts $::figures "MISS $text"
  puts "MISS $text"
  incr ::misses
}
proc finish {} {
  close $::figures
  exit [expr {$::misses ? 1 : 0}]
}
set slice_view $slice_views/msr_slice_$corner.lib
foreach file [list $top_netlist $top_spef $slice_view $sdc] {
  if {![file exists $file]} {
    miss "$file is missing"
    finish
  }
}

foreach lib [concat [cell_libs $corner] [list $slice_view]] {
  read_liberty $lib
}
read_verilog $top_netlist
link_design msr_top
if {[llength [get_cells -filter "ref_name == msr_slice" *]] != 8} {
  miss "the top does not link its eight slices to their view"
  finish
}
read_spef $top_spef
set clock_tree_built 1
read_sdc $sdc

# the register from which each clock's port budgets count, and the mean
# arrival that it stands for
foreach clock {clk ring_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    miss "at_mean_arrival $clock gave no reference register"
    continue
  }
  set pin [lindex $words $at+1]
  figure reference_$clock [get_full_name $pin]
  figure mean_arrival_${clock}_ps [format %.1f [mean_clock_arrival $clock]]
  figure reference_arrival_${clock}_ps [format %.1f [get_property $pin arrival_max_rise]]
}
if {$misses} finish

write_sdc -no_timestamp -digits 6 $resolved
figure resolved_sdc $resolved
finish
