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

# A lane's memories hang on a branch of their own, a buffer at their centre
# with a buffer at each memory below it, since a memory's clock pins load a
# net as much as dozens of registers. Every memory input needs 50 ps of hold,
# so the branch climbs the register tree from the leaf nearest to the
# memories until they are clocked the lead's first figure ahead of the
# registers' mean. Where that takes them past its second figure, which keeps
# the skew within its limit, the branch buffer gets smaller, and failing that
# the branch steps back once.
proc hang_memories {root_net memories name lead} {
  lassign $lead lead_least lead_most
  set mean [register_clock_mean]
  set sum_x 0.0
  set sum_y 0.0
  set sinks {}
  set buffers {}
  set index 0
  foreach memory $memories {
    set pins [lindex $memory 1]
    lassign [iterm_centre [lindex $pins 0]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set buffer [clock_buffer ${name}_$index $x $y]
    lappend buffers $buffer
    foreach iterm $pins {
      $iterm connect [[$buffer findITerm Y] getNet]
      lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    incr index
  }
  set centre_x [expr {$sum_x / $index}]
  set centre_y [expr {$sum_y / $index}]
  set branch [clock_buffer $name $centre_x $centre_y]
  foreach buffer $buffers { attach $buffer [[$branch findITerm Y] getNet] }
  set beside [[driver_of [nearest_leaf $root_net $centre_x $centre_y]] getInst]
  set tried {}
  while 1 {
    attach $branch [input_net $beside]
    estimate_parasitics -placement
    lassign [arrival_span $sinks] earliest latest
    lappend tried [list $beside $earliest $latest]
    if {$latest <= $mean - $lead_least} break
    set parent [driver_of [input_net $beside]]
    if {$parent eq "NULL" || ![is_repeater [$parent getInst]]} break
    if {[driver_of [input_net [$parent getInst]]] eq "NULL"} break
    set beside [$parent getInst]
  }
  foreach master $::memory_branch_slower {
    if {$earliest >= $mean - $lead_most} break
    $branch swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    lassign [arrival_span $sinks] earliest latest
  }
  if {$earliest < $mean - $lead_most && [llength $tried] > 1} {
    $branch swapMaster [[ord::get_db] findMaster $::memory_clock_buffer]
    lassign [lindex $tried end-1] beside earliest latest
    attach $branch [input_net $beside]
    estimate_parasitics -placement
  }
  list $earliest $latest $mean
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
