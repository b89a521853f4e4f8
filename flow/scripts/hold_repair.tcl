# Input paths are left out of the first hold repairs and repaired last from
# the settings' fast cells alone. Their window between the input budget at SS
# and hold at FF is a few ps wide, and a slow cell takes far more of it at SS
# than it gives at FF.
proc input_path_nets {} {
  set skipped [list $::clock_port $::scan_enable_port]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend skipped [get_full_name $source] }
  }
  set front {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in $skipped} continue
    if {[string match $::scan_in_port* $name] || [$bterm getNet] eq "NULL"} continue
    lappend front [$bterm getNet]
  }
  set nets [dict create]
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $nets $net]} continue
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend front [$pin getNet] }
      }
    }
  }
  dict keys $nets
}

# The nets from the last registers to the output ports, where the settings
# ask for them too: their window between the output budget at SS and hold at
# FF is as narrow.
proc output_path_nets {} {
  set front {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match $::scan_out_port* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    lappend front [$bterm getNet]
  }
  set nets [dict create]
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $nets $net]} continue
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend front [$pin getNet] }
      }
    }
  }
  dict keys $nets
}

# the cells that drive input path nets, port buffers first
proc input_path_cells {nets} {
  set cells {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend cells [$iterm getInst] }
    }
  }
  return $cells
}

# Setup repair also pads hold that its sizing breaks, with any buffer. On
# route-10's top it sped up the input paths' delay cells for setup at SS and
# padded them again at FF with RVT buffers, 2,389 of them on input paths.
# Where a level's settings ask for it, the input paths stay out of setup
# repair, and only the last hold repair pads them, from the delay cells that
# the settings name for them.
proc repair_setup {args} {
  set nets {}
  if {[info exists ::input_paths_out_of_setup] && $::input_paths_out_of_setup} {
    set nets [input_path_nets]
  }
  set cells [input_path_cells $nets]
  if {[llength $nets]} { puts "[llength $nets] nets on input paths kept out of setup repair" }
  foreach net $nets { $net setDoNotTouch 1 }
  foreach cell $cells { $cell setDoNotTouch 1 }
  repair_timing -setup {*}$args
  foreach net $nets { $net setDoNotTouch 0 }
  foreach cell $cells { $cell setDoNotTouch 0 }
}

# Hold on the port paths comes first where the settings say so: a pad that
# the setup repair cannot win back is otherwise taken back, and the port
# missed hold by 46 ps at FF (trial 13).
proc port_hold_options {} {
  if {[info exists ::port_hold_first] && $::port_hold_first} { return -allow_setup_violations }
  return {}
}

proc repair_hold_outside {nets cells} {
  foreach net $nets { $net setDoNotTouch 1 }
  foreach cell $cells { $cell setDoNotTouch 1 }
  repair_timing -hold -hold_margin $::hold_margin
  foreach net $nets { $net setDoNotTouch 0 }
  foreach cell $cells { $cell setDoNotTouch 0 }
}

# Hold with margin at both corners, the input paths last where the settings
# name fast cells for them, and data slew between the rounds.
proc repair_hold_and_design {{port_paths 1}} {
  set nets [expr {[info exists ::input_hold_cells] ? [input_path_nets] : {}}]
  if {[llength $nets] && [info exists ::output_hold_last] && $::output_hold_last} {
    lappend nets {*}[output_path_nets]
  }
  set cells [input_path_cells $nets]
  puts "[llength $nets] nets on port paths kept for the last hold repair"
  unset_dont_use $::hold_cells
  repair_hold_outside $nets $cells
  repair_design {*}[design_margins]
  repair_hold_outside $nets $cells
  if {[llength $nets] && $port_paths} {
    set_dont_use $::input_hold_barred
    unset_dont_use $::input_hold_cells
    repair_timing -hold -hold_margin $::hold_margin {*}[port_hold_options]
    unset_dont_use $::input_hold_barred
    set_dont_use $::dont_use
    unset_dont_use $::hold_cells
    # Slew repair after the port round put RVT buffers of size 2 in front of
    # the port buffers (60 ps at SS on padded input paths, trial 9), where
    # setup repair may not follow; where the settings ask for it, the slew
    # repair before the round stands.
    if {![info exists ::port_hold_last] || !$::port_hold_last} {
      repair_design {*}[design_margins]
    }
  }
  # Slew repair after hold leaves small RVT buffers in front of the large
  # repeaters of long nets, which no later step sizes (85 ps a stage on the
  # spine's header nets in route-10); setup repair takes them up last.
  if {[info exists ::setup_after_design] && $::setup_after_design} {
    repair_setup -skip_last_gasp {*}[buffer_removal] {*}[setup_margins]
  }
}
