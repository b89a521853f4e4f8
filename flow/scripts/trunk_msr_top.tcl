# The top's own sinks in the spine hang on the tap of their column, beside
# the column's two slice pins, so that the tree builder balances them against
# the slices' internal latency from their timing views. The bay's sinks hang
# below the trunk's end at the spine centre, so that paths between the bay
# and the slices share the whole trunk.
set slices [instances_of $block]
set south_edge -inf
set north_edge inf
set columns {}
foreach slice $slices {
  set box [$slice getBBox]
  if {[$slice getOrient] eq "R0"} {
    set south_edge [expr {max($south_edge, [$box yMax])}]
  } else {
    set north_edge [expr {min($north_edge, [$box yMin])}]
  }
  lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
}
set columns [lsort -integer -unique $columns]
set centre_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set centre_y [expr {($south_edge + $north_edge) / 2}]

set clock_bterm [[block] findBTerm $clock_port]
set port_net [$clock_bterm getNet]
set pin_box [$clock_bterm getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# repeater places along the way, the last at the centre
set step [dbu $trunk_step]
set places {}
set length [expr {abs($centre_y - $pin_y) + abs($centre_x - $pin_x)}]
set count [expr {int(ceil(double($length) / $step))}]
for {set index 1} {$index <= $count} {incr index} {
  set along [expr {min($index * $step, $length)}]
  if {$along <= $centre_y - $pin_y} {
    lappend places [list $pin_x [expr {$pin_y + $along}]]
  } else {
    lappend places [list [expr {$pin_x + $along - ($centre_y - $pin_y)}] $centre_y]
  }
}

proc clock_buffer {master name x y feed} {
  set buffer [odb::dbInst_create [block] $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $feed }
    if {[$pin isOutputSignal]} { $pin connect $net }
  }
  lappend ::trunk_cells $name
  return $net
}

set loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set master [[ord::get_db] findMaster $trunk_buffer]
set trunk_cells {}
set trunk_nets {}
set feed $port_net
set index 0
foreach place $places {
  set feed [clock_buffer $master clktrunk_$index {*}$place $feed]
  lappend trunk_nets [$feed getName]
  incr index
}
set trunk_end $feed
set trunk_nets [lrange $trunk_nets 0 end-1]

# halves and column taps, each slice on the tap of its column
set bay_edge inf
foreach slice $slices {
  set bay_edge [expr {min($bay_edge, [[$slice getBBox] xMin])}]
}
set slice_pins {}
set spine_pins {}
foreach iterm $loads {
  $iterm disconnect
  if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $block]} {
    lappend slice_pins $iterm
  } elseif {[lindex [[$iterm getInst] getLocation] 0] < $bay_edge} {
    $iterm connect $trunk_end
  } else {
    lappend spine_pins $iterm
  }
}
set taps {}
foreach half {0 1} {
  set left [lindex $columns [expr {2 * $half}]]
  set right [lindex $columns [expr {2 * $half + 1}]]
  set half_net [clock_buffer $master clkhalf_$half [expr {($left + $right) / 2}] $centre_y $trunk_end]
  lappend trunk_nets [$half_net getName]
  foreach column [list $left $right] {
    set tap_net [clock_buffer $master clktap_[llength $taps] $column $centre_y $half_net]
    lappend taps [list $column $tap_net]
  }
}
foreach iterm $slice_pins {
  set box [[$iterm getInst] getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach tap $taps {
    lassign $tap column tap_net
    if {$column == $middle} { $iterm connect $tap_net }
  }
}
foreach iterm $spine_pins {
  set x [lindex [[$iterm getInst] getLocation] 0]
  set nearest inf
  foreach tap $taps {
    lassign $tap column tap_net
    if {abs($column - $x) < $nearest} {
      set nearest [expr {abs($column - $x)}]
      set chosen $tap_net
    }
  }
  $iterm connect $chosen
}
puts [format "clock trunk: %d repeaters over %.0f um to (%.1f, %.1f) um, %d taps for %d slices and %d spine sinks, %d bay sinks at its end" \
  [llength $places] [microns $length] [microns $centre_x] [microns $centre_y] [llength $taps] [llength $slice_pins] \
  [llength $spine_pins] [expr {[llength [$trunk_end getITerms]] - 3}]]

# The tree builder keeps the trunk and halves as they stand, and builds the
# taps' trees and the bay's.
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
if {[info exists trunk_layers]} {
  keep_on_layers $trunk_layers [get_nets [concat [list [$port_net getName]] $trunk_nets]]
}
