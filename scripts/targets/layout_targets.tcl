source scripts/targets/common.tcl

set slvt_share_max 35.0
set hold_area_max 7.0
set use_target 62.0
set use_tolerance_routed 2.0
set use_tolerance_placed 4.0
set channel_max 12.0
set clock_slew_max 60.0
set planned_instances 322000
set planned_macros 128
set slice_copies 8
set hold_pattern [expr {[info exists ::env(TARGET_HOLD_PATTERN)] ? $::env(TARGET_HOLD_PATTERN) : {hold[0-9]*}}]

open_timing func

# cells by threshold voltage, and the hold buffers' area
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_buffers 0
set macros {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[physical_only $master]} continue
  incr cells
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match $hold_pattern [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + [area_of $master]}]
  }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
figure cells $cells
figure slvt_share_pct [format %.1f $slvt_share]
if {$slvt_share > $slvt_share_max} { miss [format "SLVT is %.1f%% of the cells, the limit %.0f%%" $slvt_share $slvt_share_max] }
set hold_share [expr {100.0 * $hold_area / max($cell_area, 1e-9)}]
figure hold_buffers $hold_buffers
figure hold_buffer_area_pct [format %.2f $hold_share]
if {$hold_share >= $hold_area_max} { miss [format "hold buffers take %.2f%% of the cell area, the limit %.0f%%" $hold_share $hold_area_max] }

# Utilisation of the slice as the floorplan sized it: cells, taps and
# memories over the core. Filler and decap cells are left out, so the
# figure stays comparable from placement to the final database.
if {$level eq "msr_slice"} {
  set used 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master] && [$master getType] ne "CORE_WELLTAP"} continue
    set used [expr {$used + [area_of $master]}]
  }
  set core [[block] getCoreArea]
  set use [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
  set use_tolerance [expr {[routed] ? $use_tolerance_routed : $use_tolerance_placed}]
  figure utilisation_pct [format %.1f $use]
  if {abs($use - $use_target) > $use_tolerance} {
    miss [format "utilisation %.1f%%, the target %.0f%% within %.0f points" $use $use_target $use_tolerance]
  }
}

# A gap between two macros is a channel when they face each other over at
# least twice its width, with no other macro in it. Wider open areas between
# macros, such as the strip between the lanes or the spine, hold logic and
# are sized from its area, so they are printed but not judged.
proc facing_gap {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
  set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
  if {$overlap_y > 0} {
    set gap [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
    set between [list [expr {min([$box_a xMax], [$box_b xMax])}] [expr {max([$box_a yMin], [$box_b yMin])}] \
      [expr {max([$box_a xMin], [$box_b xMin])}] [expr {min([$box_a yMax], [$box_b yMax])}]]
    return [list $gap $overlap_y $between]
  } elseif {$overlap_x > 0} {
    set gap [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
    set between [list [expr {max([$box_a xMin], [$box_b xMin])}] [expr {min([$box_a yMax], [$box_b yMax])}] \
      [expr {min([$box_a xMax], [$box_b xMax])}] [expr {max([$box_a yMin], [$box_b yMin])}]]
    return [list $gap $overlap_x $between]
  }
  return {}
}

# a gap is a channel only if no other macro stands in it
proc clear_between {between a b} {
  lassign $between x_low y_low x_high y_high
  foreach other $::macros {
    if {$other eq $a || $other eq $b} continue
    set box [$other getBBox]
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} { return 0 }
  }
  return 1
}

set widest_channel 0.0
set widest_other 0.0
set channels 0
foreach a $macros {
  foreach b $macros {
    if {[$a getId] >= [$b getId]} continue
    set facing [facing_gap $a $b]
    if {![llength $facing]} continue
    lassign $facing gap length between
    if {$gap <= 0 || ![clear_between $between $a $b]} continue
    set gap [microns $gap]
    if {[microns $length] >= 2 * $gap} {
      incr channels
      if {$gap > $widest_channel} { set widest_channel $gap }
      if {$gap > $channel_max + 1e-6} {
        miss [format "%.2f um between %s and %s" $gap [$a getName] [$b getName]]
      }
    } elseif {$gap > $widest_other} {
      set widest_other $gap
    }
  }
}
figure macros [llength $macros]
figure channels $channels
figure channel_max_um [format %.2f $widest_channel]
figure open_gap_max_um [format %.2f $widest_other]
if {!$channels} { miss "no channel between macros found" }

# Clock-net transition at SS: the worst slew on any pin of the clock network,
# behind clock gates and on the memories' branches too, and the pins over
# the limit. Before the tree is built the clocks are ideal and there is
# nothing to judge.
if {$clock_tree_built} {
  set slews {}
  foreach name [clock_network_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      miss "clock pin $name is not in the timing graph"
      continue
    }
    lappend slews [list $name [get_property $pin slew_max]]
  }
  set slews [lsort -real -decreasing -index 1 $slews]
  lassign [lindex $slews 0] worst_pin worst
  figure clock_pins [llength $slews]
  figure clock_slew_ps [format %.1f $worst]
  figure clock_slew_pin $worst_pin
  set over [lmap entry $slews { expr {[lindex $entry 1] > $clock_slew_max ? $entry : [continue]} }]
  figure clock_pins_over_limit [llength $over]
  foreach entry [lrange $over 0 9] {
    miss [format "clock slew %.1f ps at %s, the limit %.0f ps" [lindex $entry 1] [lindex $entry 0] $clock_slew_max]
  }
  if {[llength $over] > 10} { miss "[expr {[llength $over] - 10}] more clock pins over $clock_slew_max ps" }
} else {
  miss "no clock tree in $target_db, so no clock slew"
}

# Instances and macros over all levels. The top counts each slice copy by the
# slice's database of the same stage, read here from its DEF.
if {$level eq "msr_top"} {
  set slice_def [expr {[info exists ::env(TARGET_SLICE_DEF)] ? $::env(TARGET_SLICE_DEF) : "build/msr_slice/$target_stage.def"}]
  need $slice_def
  set slice_cells 0
  set slice_slvt 0
  set slice_macros 0
  set in_components 0
  set text [open $slice_def]
  while {[gets $text line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} continue
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      miss "the slice's $master_name is not in the libraries"
      continue
    }
    if {[$master isBlock]} {
      incr slice_macros
    } elseif {![physical_only $master]} {
      incr slice_cells
      if {[string match *_SL $master_name]} { incr slice_slvt }
    }
  }
  close $text
  set copies [llength [instances_of $block]]
  if {$copies != $slice_copies} { miss "$copies slices in the top, $slice_copies planned" }
  set all_instances [expr {$copies * $slice_cells + $cells}]
  set all_macros [expr {$copies * $slice_macros}]
  figure slice_cells $slice_cells
  figure all_instances $all_instances
  figure all_macros $all_macros
  set all_slvt [expr {100.0 * ($copies * $slice_slvt + $slvt) / max($all_instances, 1)}]
  figure all_slvt_share_pct [format %.1f $all_slvt]
  if {$all_slvt > $slvt_share_max} { miss [format "SLVT is %.1f%% of all cells" $all_slvt] }
  figure planned_instances $planned_instances
  if {$all_macros != $planned_macros} { miss "$all_macros memories, $planned_macros planned" }
}

finish
