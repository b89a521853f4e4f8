# Holds a placed level (its DEF) and the flow's settings to the floorplan and
# scan targets. Run from the repository's root with openroad:
#   CHECK_LEVEL=msr_slice openroad -exit -no_splash scripts/check_floorplan.tcl
# CHECK_DEF names another DEF than build/LEVEL/place.def. Exits 1 on any miss,
# and when an input is missing.

set level $::env(CHECK_LEVEL)
set root [expr {[info exists ::env(FLOW_BUILD_ROOT)] ? $::env(FLOW_BUILD_ROOT) : "build"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$root/$level/place.def"}]
set ::env(PLATFORM_DIR) [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
source flow/settings/common.tcl
source flow/settings/$level.tcl

# limits of the check
set use_tolerance 4.0
set expected_chains [dict create msr_slice 2 msr_top 17]
set expected_max_layer [dict create msr_slice M6 msr_top M7]
set chain_spread 0.01
set pin_reach 5.0

set misses 0
proc miss {text} {
  puts "MISS: $text"
  incr ::misses
}
proc pass {text} {
  puts "ok: $text"
}

foreach file [concat [list $def] $cell_lefs $memory_lefs] {
  if {![file exists $file]} {
    puts "MISS: $file is missing"
    exit 1
  }
}
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
if {[info exists block]} {
  set block_lef $root/$block/views/$block.lef
  if {![file exists $block_lef]} {
    puts "MISS: $block_lef is missing"
    exit 1
  }
  read_lef $block_lef
}
read_def $def
set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die [$design getDieArea]
set core [$design getCoreArea]
set macros {}
set cells {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# routing layers
if {$max_layer ne [dict get $expected_max_layer $level]} {
  miss "settings give max layer $max_layer, the target is [dict get $expected_max_layer $level]"
} else {
  pass "max routing layer $max_layer"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach net [$design getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        miss "[$net getName] has a supply wire on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach {layer} [lsort -unique [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }]] {
      if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        miss "[$net getName] is routed on $layer"
      }
    }
  }
}

# utilisation of the slice: cells, taps and memories over the core
if {$level eq "msr_slice"} {
  set area 0.0
  foreach inst [$design getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set use [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
  set target [expr {100.0 * $utilisation}]
  if {abs($use - $target) > $use_tolerance} {
    miss [format "utilisation %.1f %%, target %.1f %% within %.1f" $use $target $use_tolerance]
  } else {
    pass [format "utilisation %.1f %% (target %.1f %% within %.1f)" $use $target $use_tolerance]
  }
}

# keep-outs: no cell within the halo of a macro
set halo [expr {[info exists macro_halo] ? $macro_halo : $block_halo}]
set margin [expr {round($halo * $dbu) - 1}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set xl [expr {[$box xMin] - $margin}]
  set yl [expr {[$box yMin] - $margin}]
  set xh [expr {[$box xMax] + $margin}]
  set yh [expr {[$box yMax] + $margin}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > $xl && [$other xMin] < $xh && [$other yMax] > $yl && [$other yMin] < $yh} {
      if {$intruders < 10} {
        miss "[$cell getName] lies within $halo um of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {!$intruders} {
  pass "no cell within $halo um of the [llength $macros] macros"
}

# the edge of a macro that holds its signal pins, and the strip in front of it
proc pin_edge {inst} {
  set box [$inst getBBox]
  set near {left 0 right 0 bottom 0 top 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    dict incr near [lindex [lsort -real -index 1 [list \
      [list left [expr {[$pin xMin] - [$box xMin]}]] \
      [list right [expr {[$box xMax] - [$pin xMax]}]] \
      [list bottom [expr {[$pin yMin] - [$box yMin]}]] \
      [list top [expr {[$box yMax] - [$pin yMax]}]]]] 0 0]
  }
  lindex [lsort -integer -decreasing -stride 2 -index 1 $near] 0
}

proc front_strip {inst edge depth} {
  set box [$inst getBBox]
  set d [expr {round($depth * $::dbu)}]
  switch $edge {
    left   { list [expr {[$box xMin] - $d}] [$box yMin] [$box xMin] [$box yMax] }
    right  { list [$box xMax] [$box yMin] [expr {[$box xMax] + $d}] [$box yMax] }
    bottom { list [$box xMin] [expr {[$box yMin] - $d}] [$box xMax] [$box yMin] }
    top    { list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $d}] }
  }
}

# Macro orientation: the strip of pin_reach in front of the pin edge must lie
# in the core, clear of other macros, and hold logic cells.
set before $misses
set strip_depth [expr {[info exists macro_halo] ? $macro_halo + $pin_reach : $spine_height / 2}]
foreach macro $macros {
  set edge [pin_edge $macro]
  lassign [front_strip $macro $edge $strip_depth] xl yl xh yh
  set name [$macro getName]
  if {$xl < [$core xMin] || $yl < [$core yMin] || $xh > [$core xMax] || $yh > [$core yMax]} {
    miss "$name ([$macro getOrient]) has its pins on its $edge edge, towards the edge of the core"
    continue
  }
  set blocked ""
  foreach other $macros {
    if {$other eq $macro} continue
    set box [$other getBBox]
    if {[$box xMax] > $xl && [$box xMin] < $xh && [$box yMax] > $yl && [$box yMin] < $yh} {
      set blocked [$other getName]
    }
  }
  if {$blocked ne ""} {
    miss "$name ([$macro getOrient]) has its pins on its $edge edge, facing $blocked"
    continue
  }
  set logic 0
  foreach cell $cells {
    set box [$cell getBBox]
    if {[[$cell getMaster] getType] eq "CORE" && [$box xMax] > $xl && [$box xMin] < $xh && [$box yMax] > $yl && [$box yMin] < $yh} {
      incr logic
    }
  }
  if {!$logic} {
    miss "$name ([$macro getOrient]) has no logic in front of its pins on its $edge edge"
  }
}
if {$misses == $before} {
  pass "every macro of [llength $macros] has logic in front of its pins"
}

# pin sides
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [$::design getDieArea]
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
if {$level eq "msr_slice"} {
  set rules [list * $spine_edge 0 [um [$die dx]]]
} else {
  set west_end [expr {$bay_width + 1.0}]
  set rules [list \
    clk bottom 0 $west_end \
    rst_n left 0 [um [$die dy]] \
    {hdr[0-3]_*} left 0 [um [$die dy]] {plc[0-3]_*} left 0 [um [$die dy]] \
    {hdr[4-7]_*} bottom 0 $west_end {plc[4-7]_*} bottom 0 $west_end \
    post_* right 0 [um [$die dy]] cpl_* right 0 [um [$die dy]] \
    spray_* top 0 $west_end ring_* top 0 $west_end scan_* top 0 $west_end]
}
set wrong 0
foreach bterm [$design getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [side_of $bterm]
  set box [$bterm getBBox]
  set along [expr {$side in {top bottom} ? [um [expr {([$box xMin] + [$box xMax]) / 2}]] : [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  set matched 0
  foreach {pattern edge from to} $rules {
    if {[string match $pattern $name]} {
      set matched 1
      if {$side ne $edge || $along < $from || $along > $to} {
        if {$wrong < 10} {
          miss [format "%s is on the %s edge at %.1f um, the target is the %s edge from %.1f to %.1f um" $name $side $along $edge $from $to]
        }
        incr wrong
      }
      break
    }
  }
  if {!$matched} {
    miss "$name has no pin side in the check"
  }
}
if {!$wrong} {
  pass "every pin on its edge"
}
if {$level eq "msr_slice"} {
  set box [[$design findBTerm $clock_port] getBBox]
  set offset [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - [um [$die dx]] / 2)}]
  if {$offset > 1.0} {
    miss [format "%s lies %.1f um from the middle of the spine edge" $clock_port $offset]
  } else {
    pass "clock pin in the middle of the spine edge"
  }
}

# the top's slices face the spine: the south row upright, the north row mirrored
if {$level eq "msr_top"} {
  set before $misses
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach macro $macros {
    set south [expr {[[$macro getBBox] yMax] < $middle}]
    set want [expr {$south ? "R0" : "MX"}]
    if {[$macro getOrient] ne $want} {
      miss "[$macro getName] stands [$macro getOrient], the target is $want"
    }
  }
  if {$misses == $before} {
    pass "every slice faces the spine"
  }
}

# Scan chains, traced from each scan_in port through SI and QN. At the top
# a chain passes a slice from its scan_in pin to the scan_out pin of the
# same index.
# the next scan input behind a net, also through buffers and inverters that
# repair put into the chain: {flop INST}, {block INST INDEX} or {}
proc chain_next {net depth} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return [list flop $inst]
    }
    if {[$master isBlock] && [regexp "^$::scan_in_port\\\[(\[0-9\]+)\\\]$" $pin -> index]} {
      return [list block $inst $index]
    }
    set inputs 0
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} { incr inputs }
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend outputs [$other getNet] }
    }
    if {![$master isBlock] && ![$master isSequential] && $inputs == 1 && [llength $outputs] == 1} {
      lappend buffers [lindex $outputs 0]
    }
  }
  if {$depth > 0} {
    foreach buffered $buffers {
      set found [chain_next $buffered [expr {$depth - 1}]]
      if {[llength $found]} { return $found }
    }
  }
  return {}
}

proc buffer_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { return "NULL" }
  set inputs 0
  set outputs {}
  foreach other [$inst getITerms] {
    if {[$other isInputSignal]} { incr inputs }
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend outputs [$other getNet] }
  }
  expr {$inputs == 1 && [llength $outputs] == 1 ? [lindex $outputs 0] : "NULL"}
}

# the scan output port behind a net, through buffers and inverters only
proc chain_port {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} { return [$bterm getName] }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [buffer_output [$iterm getInst]]
      if {$output ne "NULL"} {
        set found [chain_port $output [expr {$depth - 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}

set lengths {}
set chain_count 0
foreach bterm [lsort -dictionary [lmap b [$design getBTerms] { $b getName }]] {
  if {![regexp "^$scan_in_port\\\[(\[0-9\]+)\\\]$" $bterm -> index]} continue
  set net [[$design findBTerm $bterm] getNet]
  set length 0
  set last ""
  set steps 0
  set end ""
  while {$net ne "NULL" && $steps < 100000} {
    incr steps
    set found [chain_next $net 40]
    if {![llength $found]} {
      set end [chain_port $net 40]
      break
    }
    if {[lindex $found 0] eq "flop"} {
      set inst [lindex $found 1]
      incr length
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
    } else {
      lassign $found kind inst port_index
      set net [[$inst findITerm "$scan_out_port\[$port_index\]"] getNet]
    }
  }
  if {$end ne "$scan_out_port\[$index\]"} {
    miss "chain $index from $bterm does not reach $scan_out_port\[$index\] (stops after $length flops)"
    continue
  }
  if {[string match $sync_first_pattern $last]} {
    miss "chain $index ends on the synchroniser stage $last"
  }
  incr chain_count
  dict set lengths $index $length
}
set scan_total 0
foreach cell $cells {
  if {[[$cell getMaster] findMTerm SI] ne "NULL"} { incr scan_total }
}
set stitched [tcl::mathop::+ 0 {*}[dict values $lengths]]
if {$chain_count != [dict get $expected_chains $level]} {
  miss "$chain_count chains are stitched, the target is [dict get $expected_chains $level]"
} else {
  pass "$chain_count chains stitched"
}
if {$stitched != $scan_total} {
  miss "$stitched of $scan_total scan flops are on a chain"
}
set balanced [expr {$level eq "msr_slice" ? [dict values $lengths] : [lrange [dict values $lengths] 0 end-1]}]
if {[llength $balanced]} {
  set spread [expr {[tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced]}]
  if {$spread > max(1, $chain_spread * [tcl::mathfunc::max {*}$balanced])} {
    miss "chain lengths spread by $spread flops: $balanced"
  } else {
    pass "chain lengths $balanced"
  }
}

if {$misses} {
  puts "check_floorplan $level: $misses misses"
  exit 1
}
puts "check_floorplan $level: all targets met"
