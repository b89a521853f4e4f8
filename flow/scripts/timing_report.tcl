# WNS, TNS, cell counts and the worst paths with their logic depth
proc timing_report {dir stage {timing "SS, ideal clocks"}} {
  set out [open $dir/timing_$stage.txt w]
  puts $out "stage          $stage"
  puts $out "corner         $timing"
  puts $out [format "wns_ps         %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $out [format "tns_ps         %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "hold_wns_ps    %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set cells 0
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE}} continue
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set taps 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE}} {
      set taps [expr {$taps + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  puts $out [format "instances      %d" $cells]
  puts $out [format "utilisation    %.1f %%" [expr {100.0 * ($area + $taps) / $core_area}]]
  puts $out ""
  puts $out [format "%-4s %9s %5s  %-60s %s" rank slack_ps depth startpoint endpoint]
  set rank 1
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    set path [$path_end path]
    set depth 0
    set last ""
    foreach pin [$path pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [get_full_name $inst] ne $last && [$pin is_driver]} {
        incr depth
        set last [get_full_name $inst]
      }
    }
    puts $out [format "%-4d %9.1f %5d  %-60s %s" $rank [sta::time_sta_ui [$path_end slack]] \
      [expr {$depth - 1}] [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    incr rank
  }
  close $out
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $dir/paths_$stage.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/hold_paths_$stage.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical_$stage.txt
}
