set root [expr {[info exists ::env(FLOW_BUILD_ROOT)] ? $::env(FLOW_BUILD_ROOT) : "build"}]
set stage $::env(FLAT_STAGE)
set mode $::env(FLAT_MODE)
set corner $::env(FLOW_CORNER)
set target_out $::env(TARGET_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
set resolved $::env(FLAT_RESOLVED_SDC)
source flow/settings/common.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

set insertion_max 650.0
set slice_skew_max 60.0
set skew_max 120.0

file mkdir $target_out
set figures [open $target_out/flat_timing_${stage}_${corner}_$mode.txt w]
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
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $resolved] {
  if {![file exists $file]} {
    miss "$file is missing"
    finish
  }
}
figure corner $corner
figure mode $mode

# both netlists, linked flat from Liberty alone
foreach lib [concat [cell_libs $corner] $memory_libs] {
  read_liberty $lib
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design msr_top

# The top's constraints as a session of the top alone resolved them
# (port_reference.tcl), so that the port budgets count from the register that
# the top's own timing and the sign-off count from, not from one that the
# slices' registers move the mean to; then the slice's derate on its
# memories, which have a typical view only and which the top's file does not
# see.
set clock_tree_built [expr {[llength [get_pins -quiet -of_objects [get_nets clk]]] < 100}]
figure clock_tree [expr {$clock_tree_built ? "propagated" : "ideal"}]
read_sdc $resolved
set text [open $resolved]
set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} [read $text]]]
close $text
if {![llength $references] && $clock_tree_built} { miss "$resolved names no reference register" }
foreach macro $memories {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# one SPEF for every slice copy, then the top's own nets
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == msr_slice" *] { get_full_name $cell }]]

# The slice's own exception, which the top's file does not see: its chains
# carry no data while scan_en is low, so paths through its scan_in are left
# to the shift mode.
if {$mode eq "func"} {
  foreach slice $slices {
    set_false_path -through [get_pins $slice/scan_in*]
  }
}
figure slices [llength $slices]
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
read_spef $top_spef
set annotation $target_out/flat_annotation_${stage}_${corner}_$mode.txt
report_parasitic_annotation -report_unannotated > $annotation
set text [open $annotation]
if {[regexp {Found (\d+) unannotated} [read $text] -> unannotated]} {
  figure unannotated_drivers $unannotated
}
close $text

# the reference registers' late arrival, flat
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> name
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    miss "reference register $name is not in the flat netlist"
    continue
  }
  set clock [lindex [lmap one [get_property $pin clocks] { get_full_name $one }] 0]
  figure reference_$clock $name
  figure reference_arrival_${clock}_ps [format %.1f [get_property $pin arrival_max_rise]]
}

# slack of the paths from and to the ports
proc worst_slack {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
foreach {key side way ports} [list \
    input_setup max -from [all_inputs -no_clocks] output_setup max -to [all_outputs] \
    input_hold min -from [all_inputs -no_clocks] output_hold min -to [all_outputs]] {
  set slack [worst_slack -path_delay $side $way $ports]
  if {$slack eq ""} {
    miss "no timed path for $key"
    continue
  }
  figure ${key}_wns_ps [format %.1f $slack]
}

# slack over the whole block
figure setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
figure hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
if {[sta::worst_slack_cmd max] < 0} { miss "setup is missed flat at $corner in $mode mode" }
if {[sta::worst_slack_cmd min] < 0} { miss "hold is missed flat at $corner in $mode mode" }
report_checks -path_delay max -group_path_count 10 -digits 1 > $target_out/flat_paths_${stage}_${corner}_$mode.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $target_out/flat_paths_${stage}_${corner}_$mode.txt

# Clock arrival at every register and memory clock pin of clk, late and
# derated, from the corner pin; skew is the spread of these arrivals. The
# targets hold at SS in the functional mode.
if {$corner ne "SS" || $mode ne "func"} finish
if {!$clock_tree_built} {
  miss "no clock tree in $top_netlist, so no insertion or skew"
  finish
}
set latest [dict create]
set earliest [dict create]
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
  if {"clk" ni [lmap clock [get_property $pin clocks] { get_full_name $clock }]} continue
  set name [get_full_name $pin]
  set group top
  foreach slice $slices {
    if {[string first "$slice/" $name] == 0} {
      set group $slice
      break
    }
  }
  set arrival [get_property $pin arrival_max_rise]
  foreach key [list $group all] {
    if {![dict exists $latest $key] || $arrival > [dict get $latest $key]} { dict set latest $key $arrival }
    if {![dict exists $earliest $key] || $arrival < [dict get $earliest $key]} { dict set earliest $key $arrival }
  }
}
foreach group [concat $slices top all] {
  if {![dict exists $latest $group]} {
    miss "no clock pins of clk in $group"
    continue
  }
  set insertion [dict get $latest $group]
  set skew [expr {$insertion - [dict get $earliest $group]}]
  figure insertion_${group}_ps [format %.1f $insertion]
  figure skew_${group}_ps [format %.1f $skew]
  if {$insertion > $insertion_max} { miss [format "clock insertion %.1f ps in %s" $insertion $group] }
  if {$group in $slices && $skew > $slice_skew_max} { miss [format "skew %.1f ps in %s" $skew $group] }
}
if {[dict exists $latest all] && [dict get $latest all] - [dict get $earliest all] > $skew_max} {
  miss [format "skew %.1f ps over the block" [expr {[dict get $latest all] - [dict get $earliest all]}]]
}

finish
