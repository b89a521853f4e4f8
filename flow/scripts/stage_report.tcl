# The summary's "key value" lines are read by scripts/check_route.py, so
# keys keep their names.
proc stage_summary {stage args} {
  set out [open $::build/reports/summary_$stage.txt w]
  puts $out [format "%-28s %s" stage $stage]
  foreach scene [dict keys $::timing_corners] {
    set scene_object [sta::find_scene $scene]
    puts $out [format "%-28s %.1f" setup_wns_${scene}_ps [sta::time_sta_ui [sta::worst_slack_scene $scene_object max]]]
    puts $out [format "%-28s %.1f" setup_tns_${scene}_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object max]]]
    puts $out [format "%-28s %.1f" hold_wns_${scene}_ps [sta::time_sta_ui [sta::worst_slack_scene $scene_object min]]]
    puts $out [format "%-28s %.1f" hold_tns_${scene}_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object min]]]
  }

  set cells 0
  set area 0.0
  set fixed 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    switch -- [$master getType] {
      CORE_WELLTAP - ENDCAP_PRE { set fixed [expr {$fixed + $size}] }
      CORE_SPACER {}
      default {
        incr cells
        set area [expr {$area + $size}]
      }
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts $out [format "%-28s %d" instances $cells]
  puts $out [format "%-28s %.1f" utilisation_pct [expr {100.0 * ($area + $fixed) / $core_area}]]

  foreach {key value} $args {
    puts $out [format "%-28s %s" $key $value]
  }
  close $out

  # clock arrival and skew at each corner
  sta::redirect_file_begin $::build/reports/clocks_$stage.txt
  foreach scene [dict keys $::timing_corners] {
    puts "corner $scene"
    report_clock_latency -scenes $scene -include_internal_latency -digits 1
    report_clock_skew -setup -scenes $scene -include_internal_latency -digits 1
    report_clock_skew -hold -scenes $scene -include_internal_latency -digits 1
  }
  sta::redirect_file_end
}

# Overflow in tracks, summed from the global router's congestion report,
# which it writes only where some edge is over its capacity.
proc route_overflow {file} {
  if {![file exists $file]} { return 0 }
  set report [open $file]
  set overflow 0
  foreach {match tracks} [regexp -all -inline {congestion:([0-9]+)} [read $report]] {
    incr overflow $tracks
  }
  close $report
  return $overflow
}

# A level may let detailed routing take a few tracks of overflow
# (overflow_allowed in its settings); the router's markers still count.
proc check_overflow {file} {
  set overflow [route_overflow $file]
  set allowed [expr {[info exists ::overflow_allowed] ? $::overflow_allowed : 0}]
  if {$overflow > $allowed} {
    error "the global route leaves an overflow of $overflow tracks, see $file"
  }
  return $overflow
}
