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
if {[info exists ::env(FLOW_TOOL_PROCS)]} {
  source $::env(FLOW_TOOL_PROCS)
}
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

# The registers on port paths against that mean: each register whose data
# pin an input reaches, or whose output reaches an output, through logic of
# the top (the slices' own port registers are judged at their level). Its
# arrival is midway between early and late, as the mean's is. The limit is
# 5% of the clock's period, the sign-off's port skew limit at ASAP7
# (FLAT_PORT_SKEW_PCT sets another share, to see the check fail).
set skew_share [expr {[info exists ::env(FLAT_PORT_SKEW_PCT)] ? $::env(FLAT_PORT_SKEW_PCT) / 100.0 : 0.05}]
proc midway {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "msr_slice"} continue
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return $found
}
set registers [register_clock_pins [all_fanout -from [all_inputs -no_clocks] -endpoints_only -flat]]
foreach pin [all_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_register_clock]} {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne "msr_slice"} { dict set registers [get_full_name $pin] $pin }
  }
}
foreach clock {clk ring_clk} {
  set mean [mean_clock_arrival $clock]
  set limit [expr {$skew_share * [get_property [get_clocks $clock] period]}]
  set count 0
  set over 0
  set worst 0.0
  set worst_pin ""
  dict for {name pin} $registers {
    if {$clock ni [lmap one [get_property $pin clocks] { get_full_name $one }]} continue
    incr count
    set off [expr {abs([midway $pin] - $mean)}]
    if {$off > $limit} { incr over }
    if {$off > $worst} {
      set worst $off
      set worst_pin $name
    }
  }
  figure port_registers_$clock $count
  figure port_register_skew_${clock}_ps [format %.1f $worst]
  figure port_register_skew_${clock}_limit_ps [format %.1f $limit]
  figure port_register_skew_${clock}_worst $worst_pin
  figure port_registers_over_$clock $over
  if {!$count} { miss "no port register of $clock found" }
  if {$over} { miss [format "%d port registers of %s more than %.1f ps from the mean (%.1f ps at %s)" $over $clock $limit $worst $worst_pin] }
}
if {$misses} finish

write_sdc -no_timestamp -digits 6 $resolved
figure resolved_sdc $resolved
finish
