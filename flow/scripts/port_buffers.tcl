# Every switching port has a buffer of its own between it and the logic.
# Setup repair at placement can take one out, so each port net that still
# meets logic gets a new buffer beside its pin.
proc buffer_bare_ports {master} {
  set added 0
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
  }
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clocks} continue
    set others [$net getITerms]
    if {![llength $others]} continue
    set bare 0
    foreach iterm $others {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] || [llength $others] > 1} { set bare 1 }
    }
    if {!$bare} continue
    set name port_buffer_[$bterm getName]
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create [block] $master $name]
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create [block] ${name}_net]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $inner
    }
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} { $pin connect [expr {[$bterm getIoType] eq "INPUT" ? $net : $inner}] }
      if {[$pin isOutputSignal]} { $pin connect [expr {[$bterm getIoType] eq "INPUT" ? $inner : $net}] }
    }
    incr added
  }
  puts "$added ports without a buffer of their own got one"
}

# A net inside that bears a port's name is written apart from the port's own
# net in DEF, and a reader that joins nets by name then sees two drivers on
# the port. Such nets take another name.
proc rename_port_namesakes {} {
  set renamed 0
  foreach bterm [[block] getBTerms] {
    set net [[block] findNet [$bterm getName]]
    if {$net eq "NULL" || $net eq [$bterm getNet]} continue
    set name inner_[$bterm getName]
    while {[[block] findNet $name] ne "NULL"} { set name inner_$name }
    $net rename $name
    incr renamed
  }
  puts "$renamed nets bearing a port's name renamed"
}

# The first registers behind the inputs and the last ones before the outputs
# take the flavour that the settings name (port_register_flavour). The ports'
# windows between the budgets at SS and hold at FF are narrow, and the SLVT
# scan flop sets up in about 20 ps at SS where the RVT one takes 35.
proc port_registers_to {flavour} {
  set registers [dict create]
  foreach net [concat [input_path_nets] [output_path_nets]] {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} { dict set registers [$iterm getInst] 1 }
    }
  }
  set swapped 0
  foreach inst [dict keys $registers] {
    set name [[$inst getMaster] getName]
    regsub {_[A-Z]+$} $name _$flavour twin
    set master [[ord::get_db] findMaster $twin]
    if {$twin eq $name || $master eq "NULL"} continue
    $inst swapMaster $master
    incr swapped
  }
  puts "$swapped of [dict size $registers] port registers to $flavour"
}

# The logic between input ports and their registers, to one flavour: on the
# ready paths it stands between the budget at SS and hold at FF, and setup
# repair keeps out of the input paths.
proc port_logic_to {flavour} {
  set swapped 0
  set cells [input_path_cells [input_path_nets]]
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    regsub {_[A-Z]+$} $name _$flavour twin
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin eq $name || $twin_master eq "NULL"} continue
    $inst swapMaster $twin_master
    incr swapped
  }
  puts "$swapped cells on input paths to $flavour"
}
