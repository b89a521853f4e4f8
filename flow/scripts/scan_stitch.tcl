# Scan chains by location: the flops are ordered along bands across the
# layout, alternating in direction, and cut into chains of equal length.

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([microns $y] / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {-$row}] $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# contiguous pieces of nearly equal length
proc cut_into {insts count} {
  set pieces {}
  set total [llength $insts]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($total * ($i + 1)) / $count}]
    lappend pieces [lrange $insts $start [expr {$end - 1}]]
    set start $end
  }
  return $pieces
}

# no chain may end on the first stage of a synchroniser
proc fix_chain_end {chain} {
  set last [lindex $chain end]
  if {[llength $chain] > 1 && [string match $::sync_first_pattern [$last getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  return $chain
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_[$inst getName]_qn"]
    $qn connect $net
  }
  return $net
}

# cells left driving nothing once a port is taken, such as its tie cell
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads} return
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_drivers $input }
  }
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

proc take_port {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  remove_dead_drivers $net
  return $bterm
}

proc stitch {chain source_net port} {
  set previous $source_net
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $inst]
  }
  [take_port $port] connect $previous
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc write_chains {file chains} {
  set out [open $file w]
  puts $out [format "%-6s %7s  %-s" chain flops "first .. last"]
  set index 0
  foreach chain $chains {
    puts $out [format "%-6d %7d  %s .. %s" $index [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
  close $out
}

# the port whose clock reaches a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} return
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
    }
    set net $next
  }
}
