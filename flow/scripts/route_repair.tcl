# Repairs on the extracted wires of a routed level, as an ECO: data slew to
# the settings' margin, or the edit that the caller names, then only the new
# and resized cells are legalised and only their nets are routed again.

proc repair_slew {} {
  # Slew only: hold was repaired with its margin on the global routes, and a
  # hold pass here changed 1,678 nets of the top and left 11 shorts in its
  # densest corner (route-6).
  repair_design {*}[design_margins]
}

proc placement_state {} {
  set state [dict create]
  foreach inst [[block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pin_state {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# returns the number of nets routed again
proc repair_routed {{edit repair_slew}} {
  set before [placement_state]
  set pins_before [net_pin_state]

  global_route -start_incremental
  tool_options
  $edit

  # only cells that are new or changed may move
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
    }
  }
  dict for {name pins} [net_pin_state] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set changed $name [[block] findNet $name]
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set moved 0
  dict for {name state} $before {
    set inst [[block] findInst $name]
    if {$inst ne "NULL" && [lindex $state 1] ne [$inst getLocation]} { incr moved }
  }
  puts "post-route repair: [dict size $changed] nets to route again, $moved cells moved"

  set congestion $::build/reports/congestion_repair.rpt
  file delete -force $congestion
  global_route -end_incremental -congestion_report_file $congestion
  connect_supplies
  return [dict size $changed]
}
