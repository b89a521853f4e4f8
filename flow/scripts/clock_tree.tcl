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

# the leaf net of the tree below root_net whose driver is nearest to a pin
proc nearest_leaf {root_net iterm} {
  lassign [iterm_centre $iterm] x y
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
    error "no leaf of [$root_net getName] for [[$iterm getInst] getName]"
  }
  return $best
}

# A memory's clock pins load a leaf as much as dozens of registers, so each
# memory gets a buffer of its own, fed from the input of the nearest leaf
# buffer, and arrives about with the registers of that leaf. The buffer
# stands halfway between, so that neither of its wires is long.
proc hang_on_tree {root_net iterms name} {
  set leaf_driver [driver_of [nearest_leaf $root_net [lindex $iterms 0]]]
  set leaf_buffer [$leaf_driver getInst]
  set feed NULL
  foreach pin [$leaf_buffer getITerms] {
    if {[$pin isInputSignal]} { set feed [$pin getNet] }
  }
  set master [expr {[info exists ::memory_clock_buffer] ? [[ord::get_db] findMaster $::memory_clock_buffer] : [$leaf_buffer getMaster]}]
  set buffer [odb::dbInst_create [block] $master $name]
  lassign [iterm_centre [lindex $iterms 0]] pin_x pin_y
  lassign [iterm_centre $leaf_driver] leaf_x leaf_y
  $buffer setLocation [expr {($pin_x + $leaf_x) / 2}] [expr {($pin_y + $leaf_y) / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $feed }
    if {[$pin isOutputSignal]} { $pin connect $net }
  }
  foreach iterm $iterms { $iterm connect $net }
}
