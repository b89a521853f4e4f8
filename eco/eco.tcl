# A tool whose hold repair also pads ends that meet the margin names its
# option for the ends that miss in its own procedures.
proc eco_hold_options {} { return {} }

source flow/scripts/common.tcl
source flow/scripts/corners.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/timing_report.tcl
source flow/scripts/hold_repair.tcl
source flow/scripts/parasitics.tcl
source flow/scripts/route_markers.tcl

set start_db $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set eco_sdc eco/constraints/${top}_b0_flow.sdc

# worst slew over the pins of data nets, and the pins over the SDC's limit
proc data_slew {} {
  set worst 0.0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  report_check_types -max_slew -violators > $::build/reports/slew_violators.txt
  list worst_data_slew_ps [format %.1f $worst] slew_violations [sta::max_slew_violation_count]
}

# Extracted wires for every corner. The port budgets count from the register
# nearest the mean clock arrival, which the constraints choose as they are
# read: where the level's settings ask for it, they are read again once the
# wires stand, as in A0's flow and in the sign-off. Read before the wires
# only, they counted route-15's top input paths from another register and
# gave them 5.6 ps of setup miss at SS (eco-8) that A0's sign-off did not.
proc read_wires {spef} {
  dict for {scene corner} $::timing_corners {
    read_spef -corner $scene $spef
  }
  if {[info exists ::budgets_with_wires] && $::budgets_with_wires} {
    read_sdc $::eco_sdc
  }
}

# A0's routed database, timed on its extracted parasitics
set ::clock_tree_built 1
load_corners
read_db $start_db
read_sdc $eco_sdc

# The locked limits hold A0's hold uncertainty and transition limit, so the
# sign-off configuration cannot carry B0's. The stage therefore checks them
# in the constraints as the timer read them: 10 ps and 110 ps.
write_sdc $build/reports/eco_constraints.sdc
set constraints [open $build/reports/eco_constraints.sdc]
set text [read $constraints]
close $constraints
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {![regexp -line "^set_clock_uncertainty -hold 10\\.0+ .*\\m$name\\M" $text]} {
    error "$eco_sdc does not give $name the B0 hold uncertainty of 10 ps"
  }
}
if {![regexp -line {^set_max_transition 110\.0+ \[current_design\]$} $text]} {
  error "$eco_sdc does not set the B0 transition limit of 110 ps"
}
load_wire_values
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
read_wires $start_spef
stage_summary eco_start {*}[data_slew]
timing_report $build/reports eco_start "worst of SS and FF, propagated clocks, A0 parasitics"

# what A0 holds, to find what the ECO changes
proc cell_state {} {
  set state [dict create]
  foreach inst [[block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_pins {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}
remove_fillers
set a0_cells [cell_state]
set a0_pins [net_pins]

# The clock tree is frozen: its nets and the cells that drive them are
# kept out of the repairs.
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 1 }
  }
}

# B0 repair on A0's parasitics, with a small margin for the new wires. The
# input paths come last and take the fast delay cells alone, as in A0. A
# level's ECO settings may ask for further rounds on the round's own
# extracted wires, and may let the incremental global route end with some
# overflow that the detailed route is then to clear.
source eco/settings.tcl
set overflow_allowed [eco_setting overflow_allowed]
set eco_rounds [eco_setting rounds]
set slew_margin 5
set hold_margin 5
set changed [dict create]

# Tracks kept clear beside the long wires of the clock nets that the
# level's settings name (clear_clock_nets in eco/settings.tcl): each wire
# segment of at least clear_min_length in its layer's direction gets a
# routing obstruction over the track on either side, cut back where a wire,
# via or pin that the ECO does not route again comes within the layer's
# spacing. Signal nets with wire on those tracks in A0 are routed again in
# the first round, and the obstructions are removed before the fill. Only
# layers from M4 up are kept clear, since the cells' pins are reached on M1
# to M3.
set clear_min_length [dbu 5.0]
set clear_min_level [[[ord::get_db_tech] findLayer M4] getRoutingLevel]
proc wire_shapes {net} {
  set shapes {}
  if {[$net getWire] eq "NULL"} { return $shapes }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend shapes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] via]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
    }
  }
  return $shapes
}
proc boxes_meet {a b gap} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 + $gap && $bx1 < $ax2 + $gap && $ay1 < $by2 + $gap && $by1 < $ay2 + $gap}
}
# shapes filed by layer on a grid of clear_bucket, to find those near a
# box; once the tracks are filed in clear_near, only shapes near them are
set clear_bucket [dbu 5.0]
set clear_near {}
proc bucket_add {var layer box item} {
  upvar $var buckets
  lassign $box x1 y1 x2 y2
  for {set gx [expr {$x1 / $::clear_bucket}]} {$gx <= $x2 / $::clear_bucket} {incr gx} {
    for {set gy [expr {$y1 / $::clear_bucket}]} {$gy <= $y2 / $::clear_bucket} {incr gy} {
      if {$::clear_near ne {} && ![dict exists $::clear_near $layer,$gx,$gy]} continue
      dict lappend buckets $layer,$gx,$gy $item
    }
  }
}
proc bucket_items {var layer box gap} {
  upvar $var buckets
  lassign $box x1 y1 x2 y2
  set items {}
  for {set gx [expr {($x1 - $gap) / $::clear_bucket}]} {$gx <= ($x2 + $gap) / $::clear_bucket} {incr gx} {
    for {set gy [expr {($y1 - $gap) / $::clear_bucket}]} {$gy <= ($y2 + $gap) / $::clear_bucket} {incr gy} {
      if {[dict exists $buckets $layer,$gx,$gy]} { lappend items {*}[dict get $buckets $layer,$gx,$gy] }
    }
  }
  lsort -unique $items
}
# the two side tracks of each long segment: {layer x1 y1 x2 y2 horizontal}
proc side_tracks {net} {
  set tracks {}
  foreach shape [wire_shapes $net] {
    lassign $shape name x1 y1 x2 y2 kind
    if {$kind ne "wire"} continue
    set layer [[ord::get_db_tech] findLayer $name]
    if {[$layer getRoutingLevel] < $::clear_min_level} continue
    set width [$layer getWidth]
    set pitch [$layer getPitch]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      if {$x2 - $x1 < $::clear_min_length} continue
      set centre [expr {($y1 + $y2) / 2}]
      foreach side {-1 1} {
        set y [expr {$centre + $side * $pitch}]
        lappend tracks [list $name $x1 [expr {$y - $width / 2}] $x2 [expr {$y + $width / 2}] 1]
      }
    } else {
      if {$y2 - $y1 < $::clear_min_length} continue
      set centre [expr {($x1 + $x2) / 2}]
      foreach side {-1 1} {
        set x [expr {$centre + $side * $pitch}]
        lappend tracks [list $name [expr {$x - $width / 2}] $y1 [expr {$x + $width / 2}] $y2 0]
      }
    }
  }
  return $tracks
}
# a track less the spans where kept shapes come within the spacing
proc cut_track {track} {
  lassign $track name x1 y1 x2 y2 horizontal
  set spacing [[[ord::get_db_tech] findLayer $name] getSpacing]
  set along [expr {$horizontal ? [list $x1 $x2] : [list $y1 $y2]}]
  set pieces [list $along]
  foreach shape [bucket_items ::kept $name [list $x1 $y1 $x2 $y2] $spacing] {
    lassign $shape sx1 sy1 sx2 sy2
    if {![boxes_meet [list $x1 $y1 $x2 $y2] [list $sx1 $sy1 $sx2 $sy2] $spacing]} continue
    set from [expr {($horizontal ? $sx1 : $sy1) - $spacing}]
    set to [expr {($horizontal ? $sx2 : $sy2) + $spacing}]
    set next {}
    foreach piece $pieces {
      lassign $piece a b
      if {$to <= $a || $from >= $b} { lappend next $piece; continue }
      if {$from > $a} { lappend next [list $a $from] }
      if {$to < $b} { lappend next [list $to $b] }
    }
    set pieces $next
  }
  set boxes {}
  foreach piece $pieces {
    lassign $piece a b
    if {$b - $a < $spacing} continue
    lappend boxes [expr {$horizontal ? [list $name $a $y1 $b $y2] : [list $name $x1 $a $x2 $b]}]
  }
  return $boxes
}
set clear_obstructions {}
set clear_nets [dict create]
set clear_patterns [eco_setting clear_clock_nets]
if {[llength $clear_patterns]} {
  set tracks {}
  foreach pattern $clear_patterns {
    set matched 0
    foreach net [[block] getNets] {
      if {[$net getSigType] ne "CLOCK" || ![string match $pattern [$net getName]]} continue
      incr matched
      lappend tracks {*}[side_tracks $net]
    }
    if {$matched == 0} { error "clear_clock_nets: no clock net matches $pattern" }
  }
  # the region that the tracks span, to pick the shapes near them
  set region_x1 inf; set region_y1 inf; set region_x2 -inf; set region_y2 -inf
  foreach track $tracks {
    lassign $track name x1 y1 x2 y2
    set region_x1 [expr {min($region_x1, $x1)}]; set region_y1 [expr {min($region_y1, $y1)}]
    set region_x2 [expr {max($region_x2, $x2)}]; set region_y2 [expr {max($region_y2, $y2)}]
  }
  set region [list $region_x1 $region_y1 $region_x2 $region_y2]
  set track_layers [lsort -unique [lmap track $tracks { lindex $track 0 }]]
  set near [dict create]
  set margin [dbu 1.0]
  foreach track $tracks {
    lassign $track name x1 y1 x2 y2
    bucket_add near $name [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] 1
  }
  set clear_near $near
  # kept shapes: clock and special nets' wires, pins of block terminals and of
  # instances on the tracks' layers
  set kept [dict create]
  set signal_shapes [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          if {![boxes_meet $box $region 0]} continue
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$sbox getTechLayer] getName]]
          }
          foreach layer $layers {
            if {$layer in $track_layers} { bucket_add kept $layer $box $box }
          }
        }
      }
      continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach shape [wire_shapes $net] {
      lassign $shape layer x1 y1 x2 y2
      if {$layer ni $track_layers || ![boxes_meet [list $x1 $y1 $x2 $y2] $region 0]} continue
      if {$clock} {
        bucket_add kept $layer [list $x1 $y1 $x2 $y2] [list $x1 $y1 $x2 $y2]
      } else {
        bucket_add signal_shapes $layer [list $x1 $y1 $x2 $y2] [list [$net getName] $x1 $y1 $x2 $y2]
      }
    }
  }
  foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$layer in $track_layers} { bucket_add kept $layer $pin $pin }
      }
    }
  }
  # blocks are kept whole; a cell with a pin on the tracks' layers stops the
  # stage, since its pins are not read here
  set pin_layers [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set bbox [$inst getBBox]
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {![boxes_meet $box $region 0]} continue
    if {[$master isBlock]} {
      foreach layer $track_layers { bucket_add kept $layer $box $box }
      continue
    }
    set name [$master getName]
    if {![dict exists $pin_layers $name]} {
      set layers {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer ne "NULL"} { lappend layers [$layer getName] }
          }
        }
      }
      dict set pin_layers $name [lsort -unique $layers]
    }
    foreach layer [dict get $pin_layers $name] {
      if {$layer in $track_layers} { error "clear tracks: $name has pins on $layer" }
    }
  }
  set boxes {}
  foreach track $tracks {
    lappend boxes {*}[cut_track $track]
  }
  foreach box $boxes {
    lassign $box name x1 y1 x2 y2
    lappend clear_obstructions [odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $name] $x1 $y1 $x2 $y2]
    set spacing [[[ord::get_db_tech] findLayer $name] getSpacing]
    foreach shape [bucket_items signal_shapes $name [list $x1 $y1 $x2 $y2] $spacing] {
      lassign $shape net sx1 sy1 sx2 sy2
      if {[boxes_meet [list $x1 $y1 $x2 $y2] [list $sx1 $sy1 $sx2 $sy2] $spacing]} {
        dict set clear_nets $net [[block] findNet $net]
      }
    }
  }
  puts "clear tracks: [llength $tracks] side tracks, [llength $boxes] obstructions, [dict size $clear_nets] signal nets on them routed again"
}

# One round: repair, legalise the new and resized cells, route the changed
# nets again. Returns the router's markers.
proc eco_round {round} {
  global slew_margin hold_margin hold_cells input_hold_cells input_hold_barred dont_use build route_iterations overflow changed
  set round_cells [cell_state]
  set round_pins [net_pins]

  global_route -start_incremental
  tool_options
  eco_repair_design
  set input_nets [expr {[info exists input_hold_cells] ? [input_path_nets] : {}}]
  set input_cells [input_path_cells $input_nets]
  foreach object [concat $input_nets $input_cells] { $object setDoNotTouch 1 }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin {*}[eco_hold_options]
  foreach object [concat $input_nets $input_cells] { $object setDoNotTouch 0 }
  if {[llength $input_nets]} {
    set_dont_use $input_hold_barred
    unset_dont_use $input_hold_cells
    repair_timing -hold -hold_margin $hold_margin {*}[eco_hold_options]
    unset_dont_use $input_hold_barred
    set_dont_use $dont_use
    unset_dont_use $hold_cells
  }
  eco_repair_design

  # Unchanged cells are locked while the new and resized ones are
  # legalised, so that only those move.
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $round_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $round_cells $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of every net whose pins changed or moved are routed anew
  set round_changed [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $round_cells $name] && [dict get $round_cells $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set round_changed [$net getName] $net }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $round_pins $name] || [dict get $round_pins $name] ne $pins} {
      dict set round_changed $name [[block] findNet $name]
    }
  }
  # the first round also routes again the signal nets on the clear tracks
  if {$round == 1} {
    set round_changed [dict merge $round_changed $::clear_nets]
  }
  set destroyed 0
  dict for {name net} $round_changed {
    dict set changed $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "round $round: [dict size $round_changed] nets changed, $destroyed wires destroyed"

  set congestion $build/reports/congestion_eco_$round.rpt
  file delete -force $congestion
  global_route -end_incremental -congestion_report_file $congestion
  set overflow [check_overflow $congestion]

  return [eco_route $round 1]
}

# The detailed route of a round, with its router markers returned. A route
# that ends with a few markers left is taken up again from its wires.
proc eco_route {round reroute_all} {
  global build changed
  for {set call 1} {$call <= 3} {incr call} {
    set markers [eco_detailed_route]
    if {$markers == 0} break
  }
  # Markers still left: the signal nets that they name lose their wires and
  # are routed again from a new incremental global route. Clock nets keep
  # theirs, since the tree is frozen.
  for {set clearing 1} {$markers > 0 && $clearing <= [eco_setting marker_clearings]} {incr clearing} {
    set nets [marker_nets $build/reports/eco_drc.rpt]
    global_route -start_incremental
    set destroyed 0
    foreach net $nets {
      dict set changed [$net getName] $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "round $round, clearing $clearing: $markers markers, $destroyed nets routed again"
    global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_${round}_clear_$clearing.rpt
    set markers [eco_detailed_route]
  }
  # Markers still left: every signal net loses its wires and is routed
  # again from a new global route, as in A0's route, with the clock nets'
  # wires kept. On route-15's top (eco-8) 7 to 12 markers stayed at the
  # corner where the spine's south edge meets the bay beside u_slice0, and
  # routing again the 1,538 nets near them left 172, while A0's whole route
  # of the same corner closed.
  if {$markers > 0 && $reroute_all && [eco_setting reroute_all]} {
    global_route -start_incremental
    set destroyed 0
    foreach net [[block] getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
      dict set changed [$net getName] $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "round $round: $markers markers left, $destroyed signal nets routed again"
    global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_${round}_all.rpt
    for {set call 1} {$call <= 3} {incr call} {
      set markers [eco_detailed_route]
      if {$markers == 0} break
    }
  }
  return $markers
}

# Slew repair with the level's barred cells and the hold delay cells barred:
# with the delay cells free, route-15's top took an HB3xp67 as a slew buffer
# on a spine net from u_slice3 in the second round, 122.8 ps at SS and a
# setup miss of 85.9 ps (trial of eco-9).
proc eco_repair_design {} {
  set barred [concat [eco_setting slew_barred] $::hold_cells]
  set_dont_use $barred
  repair_design -slew_margin $::slew_margin
  unset_dont_use $barred
  set_dont_use $::dont_use
}

# signal nets with two or more pins and no wire
proc wireless_nets {} {
  set nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend nets $net }
  }
  return $nets
}

# A repair that changes a net and then takes the change back (a delay cell
# put in and taken out again) removes the net's wires, while its cells and
# pins stay as they were, so no step that routes changed nets routes it
# again: eco-12 lost two nets so in its second port round, and its LVS found
# them open. Each such net is taken off one pin and put back inside an
# incremental global route, which then routes it; returns their number.
proc route_lost {tag} {
  global build changed
  set lost [wireless_nets]
  if {![llength $lost]} { return 0 }
  global_route -start_incremental
  foreach net $lost {
    dict set changed [$net getName] $net
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} { error "route_lost: [$net getName] has no instance pin" }
    $iterm disconnect
    $iterm connect $net
  }
  puts "$tag: [llength $lost] nets without wires routed again: [join [lmap net $lost { $net getName }]]"
  global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_$tag.rpt
  return [llength $lost]
}

proc eco_detailed_route {} {
  detailed_route -output_drc $::build/reports/eco_drc.rpt -verbose 1 -droute_end_iter $::route_iterations
  set report [open $::build/reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $markers
}


for {set round 1} {$round <= $eco_rounds} {incr round} {
  set markers [eco_round $round]
  if {$markers > 0 || $round == $eco_rounds} break
  # the next round times the new wires
  if {[catch {extract_wires $build/round_$round.spef} message]} {
    puts "extraction refused after round $round: $message"
    break
  }
  read_wires $build/round_$round.spef
  stage_summary eco_round_$round overflow $overflow router_markers $markers {*}[data_slew]
  timing_report $build/reports eco_round_$round "worst of SS and FF, propagated clocks, round $round extracted"
}

# The input paths' delay cells are set again on the ECO's own extracted
# wires, as in A0's route stage (flow/scripts/port_windows.tcl), where the
# level's settings ask for it: the top's input paths are closed to 3 ps, and
# the repairs' new wires moved them by up to 10 ps at SS (eco-9 trials).
# Delay cells and slew buffers are barred from the slew repair there too.
set port_rounds 0
set port_nets 0
if {$markers == 0 && [info exists port_window_rounds]} {
  source flow/scripts/route_repair.tcl
  source flow/scripts/port_windows.tcl
  proc eco_port_windows {} {
    set barred [concat [eco_setting slew_barred] $::hold_cells]
    set_dont_use $barred
    set_port_windows
    unset_dont_use $barred
    set_dont_use $::dont_use
  }
  for {set port_round 1} {$port_round <= $port_window_rounds} {incr port_round} {
    if {[catch {extract_wires $build/port_$port_round.spef} message]} {
      puts "extraction refused before port round $port_round: $message"
      break
    }
    read_wires $build/port_$port_round.spef
    set port_changed [repair_routed eco_port_windows]
    puts "port round $port_round: $port_changed nets routed again"
    if {$port_changed == 0} break
    incr port_rounds
    incr port_nets $port_changed
    set markers [eco_route port_$port_round 0]
    if {$markers > 0} break
  }
}

# nets whose wires a repair removed without changing them
set lost_nets 0
if {$markers == 0} {
  set lost_nets [route_lost lost]
  if {$lost_nets} { set markers [eco_route lost 0] }
}

# the clear tracks' obstructions go before the fill
foreach obstruction $clear_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# fill, supplies and the B0 database
filler_placement $fill_cells
connect_supplies
check_placement -verbose
save_stage final

# counts against A0, fillers aside
set counts [dict create added 0 resized 0 moved 0 removed 0]
set b0_cells [dict create]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fill_cells $master] >= 0} continue
  set name [$inst getName]
  dict set b0_cells $name 1
  if {![dict exists $a0_cells $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $a0_cells $name] a0_master a0_location a0_orient
  if {$a0_master ne $master} { dict incr counts resized }
  if {$a0_location ne [$inst getLocation] || $a0_orient ne [$inst getOrient]} { dict incr counts moved }
}
dict for {name state} $a0_cells {
  if {![dict exists $b0_cells $name]} { dict incr counts removed }
}

# B0 timing on its own extracted parasitics. Extraction refuses a layout
# with shorts: the stage then reports on the global route's estimate and
# fails.
file delete -force $build/final.spef
if {[catch {extract_wires $build/final.spef} message]} {
  puts "extraction refused: $message"
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route, extraction refused"
} else {
  read_wires $build/final.spef
  set parasitics "extracted by OpenROAD, [file tail $extraction_rules]"
}
set unrouted [lmap net [wireless_nets] { $net getName }]
stage_summary eco overflow $overflow router_markers $markers unrouted_nets [llength $unrouted] \
  lost_nets_rerouted $lost_nets rounds $round nets_rerouted [dict size $changed] \
  port_rounds $port_rounds port_nets_rerouted $port_nets \
  {*}[concat {*}[lmap {key value} $counts { list cells_$key $value }]] {*}[data_slew] parasitics $parasitics
timing_report $build/reports eco "worst of SS and FF, propagated clocks"
if {$markers > 0 || [llength $unrouted] || ![file exists $build/final.spef]} {
  error "B0 of $top is not clean: $markers router markers, [llength $unrouted] nets without wires ([join [lrange $unrouted 0 9]]), parasitics $parasitics"
}
