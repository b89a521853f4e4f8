proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# nets of a clock tree below a net that drive register clock pins
proc tree_leaves {net} {
  set leaves {}
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend front [$pin getNet] }
        }
      } elseif {[is_register $inst]} {
        incr sinks
      }
    }
    if {$sinks && [driver_of $net] ne "NULL"} { lappend leaves $net }
  }
  return $leaves
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the leaf net of the tree below root_net whose driver is nearest to a point
proc nearest_leaf {root_net x y} {
  set best NULL
  set best_distance inf
  foreach leaf [tree_leaves $root_net] {
    lassign [iterm_centre [driver_of $leaf]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of [$root_net getName] near ($x, $y)"
  }
  return $best
}

# late clock arrival at the slow corner, averaged over the registers
proc register_clock_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$sum / $count}
}

proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { return [$pin getNet] }
  }
  return NULL
}

# x of the core's M5 supply strap nearest to a point, on the strap's axis
proc strap_near {x y} {
  set best $x
  set best_distance inf
  foreach swire [[[block] findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5" || [$sbox getDX] != [dbu $::m5_width]} continue
      if {$y < [$sbox yMin] || $y > [$sbox yMax]} continue
      set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {abs($centre - $x) < $best_distance} {
        set best $centre
        set best_distance [expr {abs($centre - $x)}]
      }
    }
  }
  return $best
}

# The memories' clock buffers draw more current than any other cells. Each
# stands on the core strap nearest to its place, since at the end of a row
# next to a memory the rails alone would feed it.
proc clock_buffer {name x y} {
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::memory_clock_buffer] $name]
  $buffer setLocation [expr {round([strap_near $x $y])}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isOutputSignal]} { $pin connect $net }
  }
  return $buffer
}

proc arrival_span {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc attach {buffer net} {
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $net
    }
  }
}

# The memories' centres, as {x y} of each entry's first clock pin
proc memory_centre {memory} {
  iterm_centre [lindex $memory 1 0]
}

# half-perimeter of a group of memories' centres
proc memory_spread {memories} {
  set xs [lmap memory $memories { lindex [memory_centre $memory] 0 }]
  set ys [lmap memory $memories { lindex [memory_centre $memory] 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Memories split in halves, along x or y, whichever leaves the two halves the
# smaller spread, until each group has at most size memories.
proc memory_groups {memories size} {
  if {[llength $memories] <= $size} { return [list $memories] }
  set half [expr {[llength $memories] / 2}]
  set best {}
  set best_spread inf
  foreach axis {0 1} {
    set sorted [lsort -command [list apply {{axis a b} {
      expr {[lindex [memory_centre $a] $axis] - [lindex [memory_centre $b] $axis] < 0 ? -1 : 1}
    }} $axis] $memories]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set spread [expr {[memory_spread $low] + [memory_spread $high]}]
    if {$spread < $best_spread} {
      set best [list $low $high]
      set best_spread $spread
    }
  }
  concat [memory_groups [lindex $best 0] $size] [memory_groups [lindex $best 1] $size]
}

# worst estimated slew on the branch nets' loads
proc branch_slew {branches} {
  set worst 0.0
  foreach branch $branches {
    foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# A lane's memories hang on branches of their own, a buffer at their centre
# with a buffer at each memory below it, since a memory's clock pins load a
# net as much as dozens of registers. A branch takes at most
# memory_branch_size memories: one branch over a lane's eight memories ran
# some 176 um of wire, and its loads read 86 ps of slew at SS on the routed
# slice (route-18), against the 60 ps clock limit. The branches of a lane
# hang side by side from one point of the register tree. Every memory input
# needs 50 ps of hold, so that point climbs the register tree from the leaf
# nearest to the memories until they are clocked the lead's first figure
# ahead of the registers' mean. Where that takes them past its second figure,
# which keeps the skew within its limit, the branch buffers get smaller while
# their loads' estimated slew stays within memory_branch_slew, and failing
# that the point steps back once.
proc hang_memories {root_net memories name lead} {
  lassign $lead lead_least lead_most
  set mean [register_clock_mean]
  set sinks {}
  set branches {}
  set index 0
  set group_index 0
  set sum_x 0.0
  set sum_y 0.0
  foreach group [memory_groups $memories $::memory_branch_size] {
    set group_x 0.0
    set group_y 0.0
    set buffers {}
    foreach memory $group {
      set pins [lindex $memory 1]
      lassign [memory_centre $memory] x y
      set group_x [expr {$group_x + $x}]
      set group_y [expr {$group_y + $y}]
      set buffer [clock_buffer ${name}_$index $x $y]
      lappend buffers $buffer
      foreach iterm $pins {
        $iterm connect [[$buffer findITerm Y] getNet]
        lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      incr index
    }
    set group_x [expr {$group_x / [llength $group]}]
    set group_y [expr {$group_y / [llength $group]}]
    set sum_x [expr {$sum_x + $group_x}]
    set sum_y [expr {$sum_y + $group_y}]
    set branch [clock_buffer ${name}_b$group_index $group_x $group_y]
    foreach buffer $buffers { attach $buffer [[$branch findITerm Y] getNet] }
    lappend branches $branch
    incr group_index
  }
  set centre_x [expr {$sum_x / $group_index}]
  set centre_y [expr {$sum_y / $group_index}]
  set beside [[driver_of [nearest_leaf $root_net $centre_x $centre_y]] getInst]
  set tried {}
  while 1 {
    foreach branch $branches { attach $branch [input_net $beside] }
    estimate_parasitics -placement
    lassign [arrival_span $sinks] earliest latest
    lappend tried [list $beside $earliest $latest]
    if {$latest <= $mean - $lead_least} break
    set parent [driver_of [input_net $beside]]
    if {$parent eq "NULL" || ![is_repeater [$parent getInst]]} break
    if {[driver_of [input_net [$parent getInst]]] eq "NULL"} break
    set beside [$parent getInst]
  }
  set master $::memory_clock_buffer
  foreach slower $::memory_branch_slower {
    if {$earliest >= $mean - $lead_most} break
    foreach branch $branches { $branch swapMaster [[ord::get_db] findMaster $slower] }
    estimate_parasitics -placement
    if {[branch_slew $branches] > $::memory_branch_slew} {
      foreach branch $branches { $branch swapMaster [[ord::get_db] findMaster $master] }
      estimate_parasitics -placement
      break
    }
    set master $slower
    lassign [arrival_span $sinks] earliest latest
  }
  if {$earliest < $mean - $lead_most && [llength $tried] > 1} {
    lassign [lindex $tried end-1] beside earliest latest
    foreach branch $branches {
      $branch swapMaster [[ord::get_db] findMaster $::memory_clock_buffer]
      attach $branch [input_net $beside]
    }
    estimate_parasitics -placement
    set master $::memory_clock_buffer
  }
  list $earliest $latest $mean [llength $branches] $master [format %.1f [branch_slew $branches]]
}

# A level's clock gates to one flavour of threshold voltage. RVT gates slow
# the gated branches more at SS than at FF against the SLVT buffers of the
# others, so the registers that stand nearest the mean at one corner do not
# at the other, and the port budgets' reference moves with it.
proc clock_gates_to {flavour} {
  set swapped 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match ICG* $name]} continue
    regsub {_[A-Z]+$} $name _$flavour twin
    set master [[ord::get_db] findMaster $twin]
    if {$twin eq $name || $master eq "NULL"} continue
    $inst swapMaster $master
    incr swapped
  }
  puts "$swapped clock gates to $flavour"
}

# A level's clock gates to a stronger drive, flavour kept: from the smallest
# size to the given one.
proc clock_gates_drive {size} {
  set swapped 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^ICGx1_} $name ${size}_ twin]} continue
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} { error "no clock gate $twin" }
    $inst swapMaster $master
    incr swapped
  }
  puts "$swapped clock gates to $size"
}

# centre of an instance
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# half-perimeter of a list of points
proc points_spread {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# The loads of a net in two halves, along x or y, whichever leaves the
# smaller spread; each entry {iterm x y}
proc split_loads {loads} {
  set half [expr {[llength $loads] / 2}]
  set best {}
  set best_spread inf
  foreach index {1 2} {
    set sorted [lsort -real -index $index $loads]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set spread [expr {[points_spread [lmap load $low { lrange $load 1 2 }]] + [points_spread [lmap load $high { lrange $load 1 2 }]]}]
    if {$spread < $best_spread} {
      set best [list $low $high]
      set best_spread $spread
    }
  }
  return $best
}

# worst estimated slew over a net's loads
proc loads_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# A net of the tree whose buffer drives clusters of loads far apart reads
# more slew at its far loads than the tree builder allowed for (the bays'
# gated branches, with the gates at x2: one buffer over nine leaf buffers in
# two columns 42 um apart read 75 ps with the wires estimated). Such a net's
# loads are split in two halves, and a copy of its buffer beside it drives
# the half farther from it, from the same input: each half keeps its number
# of stages, and the input net gains only the copy's pin. Each round
# estimates the wires again and splits every tree net whose loads read over
# the bound, and puts a clock gate whose net reads over it one size up.
proc split_clock_nets {bound rounds} {
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_wires -placement
    set split {}
    set gates {}
    foreach net [[block] getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set master [[[$driver getInst] getMaster] getName]
      if {[regexp {^ICGx(\d+)_(.*)$} $master -> size flavour] && [loads_slew $net] > $bound} {
        set stronger [[ord::get_db] findMaster ICGx[expr {$size + 1}]_$flavour]
        if {$stronger ne "NULL"} {
          [$driver getInst] swapMaster $stronger
          lappend gates [$driver getInst]
        }
        continue
      }
      if {![regexp {^BUF} $master] || [llength [$net getITerms]] < 3} continue
      if {[loads_slew $net] > $bound} { lappend split $net }
    }
    if {![llength $split] && ![llength $gates]} break
    foreach net $split {
      set buffer [[driver_of $net] getInst]
      set input [input_net $buffer]
      lassign [inst_centre $buffer] buffer_x buffer_y
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [iterm_centre $iterm] x y
        lappend loads [list $iterm $x $y]
      }
      set far {}
      set far_distance -1
      foreach half [split_loads $loads] {
        set x [expr {round(double([::tcl::mathop::+ {*}[lmap load $half { lindex $load 1 }]]) / [llength $half])}]
        set y [expr {round(double([::tcl::mathop::+ {*}[lmap load $half { lindex $load 2 }]]) / [llength $half])}]
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$distance > $far_distance} {
          set far [list $half $x $y]
          set far_distance $distance
        }
      }
      set half [lindex $far 0]
      set name clksplit_$count
      set copy [odb::dbInst_create [block] [$buffer getMaster] $name]
      $copy setLocation {*}[$buffer getLocation]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create [block] ${name}_net]
      $copy_net setSigType CLOCK
      foreach pin [$copy getITerms] {
        if {[$pin isOutputSignal]} { $pin connect $copy_net }
        if {[$pin isInputSignal]} { $pin connect $input }
      }
      foreach load $half {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr count
    }
    puts "clock net split round $round: [llength $split] nets over $bound ps split, [llength $gates] clock gates one size up"
  }
  estimate_wires -placement
  puts "$count tree buffers copied to split their nets"
}
