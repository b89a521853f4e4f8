# The input paths are padded for hold once, on the global routes, and the
# extracted wires leave many far off: on route-11's top hdr1_data[38] met
# hold at FF by 44.6 ps while it missed setup at SS by 26.5 ps, and cpl_ready
# missed hold by 5.4 ps. A delay cell costs about 2.2 times as much at SS as
# it gives at FF, so each round here steps the delay cells of failing input
# paths down while their hold slack allows, and pads the ends under the hold
# margin. Every step is timed at once and taken back if it breaks its bound.

# delay cells, smallest first
proc port_delay_ladder {} { return $::input_hold_cells }

# The ladders that a port path's delay cell may step down: the input paths'
# own cells, and where the level's settings take output paths in too, the
# delay cells that the main hold repair gave them.
proc port_delay_ladders {} {
  set ladders [list $::input_hold_cells]
  if {[info exists ::port_window_outputs] && $::port_window_outputs} {
    lappend ladders $::port_window_output_cells
  }
  return $ladders
}
proc ladder_of {master} {
  foreach ladder [port_delay_ladders] {
    if {$master in $ladder} { return $ladder }
  }
  return {}
}

# an end by its name: a register pin, or an output port
proc end_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} { return $pin }
  get_ports $name
}
# an end's worst slack over the corners, on the max or the min side
proc end_slack {end side} {
  if {[get_ports -quiet [get_full_name $end]] eq ""} { return [get_property $end slack_$side] }
  set path_end [lindex [find_timing_paths -to $end -path_delay $side] 0]
  if {$path_end eq ""} { return 1e30 }
  get_property $path_end slack
}

proc port_cell_master {name} {
  get_name [get_property [get_cells $name] liberty_cell]
}

# delay cells on the worst path, largest delay first
proc path_delay_cells {path_end} {
  set cells {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      set name [get_full_name [$pin instance]]
      if {[llength [ladder_of [port_cell_master $name]]] && $previous ne ""} {
        lappend cells [list $name [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  lmap entry [lsort -real -decreasing -index 1 $cells] { lindex $entry 0 }
}

proc input_path_end {path_end} {
  [get_property $path_end startpoint] is_top_level_port
}
# a path that the windows take: from an input, or to an output where the
# level's settings take output paths in
proc window_path_end {path_end} {
  expr {[input_path_end $path_end] || ([info exists ::port_window_outputs] && $::port_window_outputs
         && [[get_property $path_end endpoint] is_top_level_port])}
}

# delay at FF on the earliest path through a cell
proc fast_cell_delay {name out} {
  set path_end [lindex [find_timing_paths -through $out -path_delay min -corner fast] 0]
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$pin eq $out} { return [expr {$arrival - $previous}] }
    set previous $arrival
  }
  return ""
}

# Ends are kept by name, since paths found before an edit do not outlive it.
# The search's slack bound is in the constraints' unit, ps: given in
# seconds up to route-14, it took only the ends with negative slack, so the
# rounds left ends between 0 and the setup target and the hold margin.
proc failing_input_ends {target} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $target \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {[window_path_end $path_end]} { lappend names [get_full_name [get_property $path_end endpoint]] }
  }
  return $names
}

# A delay cell that an input path shares with other ends is stepped down
# while the failing end keeps the hold margin and the cell's other ends stay
# within the pad reach under it; pad_port_holds then pads those ends before
# their registers. On route-14's top the ready inputs' delay cells sat before
# the first gate of a fanout of four, so one end with 9.8 ps of hold kept
# plc6_ready 23.5 ps short of setup into its bay's output stage, whose own
# hold was 25.9 ps.
proc trim_port_delays {target margin {reach 0.0}} {
  set stepped 0
  set removed 0
  set taken_back 0
  for {set round 1} {$round <= 4} {incr round} {
    set ends [failing_input_ends $target]
    set before [expr {$stepped + $removed}]
    foreach end_name $ends {
      set end_pin [end_object $end_name]
      if {[end_slack $end_pin max] >= $target} continue
      set path_end [lindex [find_timing_paths -to $end_pin -path_delay max -corner slow] 0]
      foreach name [path_delay_cells $path_end] {
        set ladder [ladder_of [port_cell_master $name]]
        set out [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
        while {[end_slack $end_pin max] < $target} {
          set master [port_cell_master $name]
          set step [lsearch -exact $ladder $master]
          if {$step < 0} break
          if {$step == 0 && [info exists ::port_buffer_cell] && [string match port_buffer_* $name]} {
            # a port buffer that hold repair made a delay cell goes back to
            # the port buffers' own cell
            replace_cell $name $::port_buffer_cell
            if {[end_slack $end_pin min] < $margin || [get_property $out slack_min] < $margin - $reach} {
              replace_cell $name $master
              incr taken_back
            } else {
              incr stepped
            }
            break
          }
          if {$step == 0 && [info exists ::port_window_fast_buffer]
              && [port_cell_master $name] ne $::port_window_fast_buffer} {
            # the smallest becomes a plain buffer, which takes about half
            # its delay, where the margin survives that
            replace_cell $name $::port_window_fast_buffer
            if {[end_slack $end_pin min] < $margin || [get_property $out slack_min] < $margin - $reach} {
              replace_cell $name $master
              incr taken_back
            } else {
              incr stepped
              break
            }
          }
          if {$step == 0} {
            # the smallest goes if the margin survives its delay, with 1 ps
            # for the wire that joins its two nets
            set delay [fast_cell_delay $name $out]
            if {$delay ne "" && [end_slack $end_pin min] - $delay - 1.0 >= $margin
                && [get_property $out slack_min] - $delay - 1.0 >= $margin - $reach} {
              remove_buffers $name
              incr removed
            }
            break
          }
          replace_cell $name [lindex $ladder [expr {$step - 1}]]
          if {[end_slack $end_pin min] < $margin || [get_property $out slack_min] < $margin - $reach} {
            replace_cell $name $master
            incr taken_back
            break
          }
          incr stepped
        }
        if {[end_slack $end_pin max] >= $target} break
      }
    }
    set changed [expr {$stepped + $removed - $before}]
    puts "port windows, round $round: [llength $ends] port-path ends under $target ps at SS, $changed delay cells changed"
    if {$changed == 0} break
  }
  puts "port windows: $stepped delay cells stepped down, $removed taken out, $taken_back steps taken back"
  return [expr {$stepped + $removed}]
}

proc pad_port_holds {target margin} {
  set ladder [port_delay_ladder]
  set added 0
  set short 0
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {[input_path_end $path_end]} { lappend ends [get_full_name [get_property $path_end endpoint]] }
  }
  foreach end_name $ends {
    set end_pin [get_pins $end_name]
    if {[get_property $end_pin slack_min] >= $margin} continue
    set setup_floor [expr {min($target, [get_property $end_pin slack_max])}]
    set register [$end_pin instance]
    set location [[sta::sta_to_db_inst $register] getLocation]
    set x [microns [lindex $location 0]]
    set y [microns [lindex $location 1]]
    set pad [insert_buffer -buffer_cell [lindex $ladder 0] -load_pins [list $end_pin] \
      -location [list $x $y] -buffer_name port_hold -net_name port_hold]
    set name [get_full_name $pad]
    set step 0
    while {[get_property $end_pin slack_min] < $margin && $step < [llength $ladder] - 1} {
      incr step
      replace_cell $name [lindex $ladder $step]
      if {[get_property $end_pin slack_max] < $setup_floor} {
        incr step -1
        replace_cell $name [lindex $ladder $step]
        break
      }
    }
    if {[get_property $end_pin slack_max] < $setup_floor} {
      puts "port windows: [get_full_name $end_pin] takes no delay cell without missing setup"
      remove_buffers $name
      incr short
      continue
    }
    incr added
    if {[get_property $end_pin slack_min] < $margin} { incr short }
  }
  puts "port windows: $added delay cells added before input-path registers, $short ends left under the $margin ps margin"
  return $added
}

# The extracted wires left spine paths from the slices into the placement
# crossbar 7 to 17 ps short at SS (route-12), where the global route had
# them met. Cells on short paths are sized and swapped to faster flavours,
# with the clock tree and the delay cells held.
proc size_short_paths {target} {
  set held {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend held $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend held [$iterm getInst] }
    }
  }
  foreach inst [[block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} { lappend held $inst }
  }
  foreach object $held { $object setDoNotTouch 1 }
  repair_timing -setup -sequence {size vt_swap} -setup_margin $target -skip_last_gasp
  foreach object $held { $object setDoNotTouch 0 }
}

# edit for repair_routed
proc set_port_windows {} {
  set target [expr {[info exists ::port_window_setup_target] ? $::port_window_setup_target : 0.0}]
  set margin [expr {[info exists ::port_window_hold_margin] ? $::port_window_hold_margin : $::hold_margin}]
  if {[info exists ::port_window_slew_margin]} {
    repair_design -slew_margin $::port_window_slew_margin {*}[wire_limits]
  }
  set reach [expr {[info exists ::port_window_pad_reach] ? $::port_window_pad_reach : 0.0}]
  trim_port_delays $target $margin $reach
  pad_port_holds $target $margin
  if {[info exists ::port_window_sizing] && $::port_window_sizing} {
    size_short_paths $target
  }
}
