source scripts/targets/common.tcl

# the B0 band: data-net transition between its limit and A0's, and hold
# slack under 10 ps
set slew_low 110.0
set slew_high 140.0
set hold_band 10.0
# B0 may add or move at most this share of a level's instances
set edit_share_max 3.0
set mode [expr {[info exists ::env(TARGET_MODE)] ? $::env(TARGET_MODE) : "func"}]

open_timing $mode
figure corner $corner
figure mode $mode

# worst slew of each signal net over its pins, the clock network's left out
set clock_pins [dict create]
foreach name [clock_network_pins] { dict set clock_pins $name 1 }
set worst [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[dict exists $clock_pins [get_full_name $pin]]} continue
  set net [get_nets -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  set name [get_full_name $net]
  set slew [get_property $pin slew_max]
  if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
    dict set worst $name $slew
  }
}
set in_band 0
set over 0
dict for {name slew} $worst {
  if {$slew > $slew_high} {
    incr over
  } elseif {$slew > $slew_low} {
    incr in_band
  }
}
figure nets [dict size $worst]
figure nets_slew_110_140 $in_band
figure nets_slew_over_140 $over

# endpoints within the hold band, the failing ones included
set limit 1000000
set ends [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $hold_band]
figure endpoints_hold_under_10ps [llength $ends]
figure hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# every net in the band and every endpoint near hold is taken as one edit
set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![physical_only $master]} { incr cells }
}
set edits [expr {$in_band + [llength $ends]}]
set allowed [expr {int($edit_share_max / 100.0 * $cells)}]
figure b0_edits $edits
figure b0_edits_allowed $allowed
if {$edits > $allowed} { miss "$edits nets and endpoints in the B0 band, $allowed edits allowed" }
if {[llength $ends] >= $limit} { miss "more than $limit endpoints in the hold band, the count is cut" }
if {![get_property [lindex [all_clocks] 0] is_propagated]} {
  miss "clocks are ideal in $target_db, so hold is not that of a built tree"
}

finish
