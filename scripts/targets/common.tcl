set target_level $::env(TARGET_LEVEL)
set target_db $::env(TARGET_DB)
set target_stage [file rootname [file tail $target_db]]
set target_out $::env(TARGET_OUT)
set target_name $::env(TARGET_NAME)
file mkdir $target_out

# the flow's libraries and settings, with a build folder of our own
set ::env(FLOW_LEVEL) $target_level
set ::env(FLOW_BUILD) $target_out/$target_level
if {![info exists ::env(FLOW_THREADS)]} { set ::env(FLOW_THREADS) 4 }
if {![info exists ::env(BLOCK_VIEWS)]} { set ::env(BLOCK_VIEWS) build/msr_slice/views }
source flow/scripts/common.tcl

set figure_file $target_out/${target_name}_${target_level}_${target_stage}[expr {[info exists ::env(TARGET_TAG)] ? $::env(TARGET_TAG) : ""}].txt
set figures [open $figure_file w]
set target_misses 0

proc figure {key value} {
  puts $::figures "$key $value"
  puts "$key $value"
}

proc miss {text} {
  puts $::figures "MISS $text"
  puts "MISS $text"
  incr ::target_misses
}

proc finish {} {
  close $::figures
  if {$::target_misses} {
    puts "$::target_name: $::target_misses missed, figures in $::figure_file"
    exit 1
  }
  exit 0
}

# an input that is not there fails the check
proc need {args} {
  foreach file $args {
    if {![file exists $file]} {
      miss "$file is missing"
      finish
    }
  }
}

proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
        || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}
}

proc area_of {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc routed {} {
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { return 1 }
  }
  return 0
}

# The clock counts as built when the clock port drives a tree, not every
# register directly.
proc tree_built {} {
  set bterm [[block] findBTerm $::clock_port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return 0 }
  expr {[llength [[$bterm getNet] getITerms]] < 100}
}
set clock_port_name clk

# Parasitics: on a routed database, the flow's extraction by OpenROAD
# (extract_wires in flow/scripts/parasitics.tcl), which the flow's repairs,
# the slice's views, the ECO and flat timing read; estimated from the
# placement before routing. The layout tool's own extractor, which these
# scripts took before, gives the same wires other parasitics (see
# flow/scripts/parasitics.tcl). The SPEF is kept under the database's content
# checksum, and read again for the same content.
source flow/scripts/parasitics.tcl
proc load_parasitics {} {
  set source [string map {/ _ . _} [file rootname $::target_db]]
  set sum [string range [lindex [exec sha256sum $::target_db] 0] 0 11]
  set spef $::target_out/spef/${source}_$sum.spef
  file mkdir [file dirname $spef]
  if {[file exists $spef]} {
    read_spef $spef
    figure parasitics [expr {[routed] ? "extracted" : "estimated"}]
  } elseif {[routed]} {
    need $::extraction_rules
    extract_wires $spef
    read_spef $spef
    figure parasitics extracted
  } else {
    source $::platform/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
    figure parasitics estimated
  }
  return $spef
}

# Pins of the clock network, traced in the netlist from the clock ports
# through buffers, inverters and clock gates (in at CLK) to the registers,
# memories and blocks that they clock. The timer's is_clock property is not
# used: in the layout tool it is false on the pins behind clock gates and on
# the memories' own branches (route-18).
proc clock_network_pins {} {
  set pins [dict create]
  set front {}
  foreach port {clk ring_clk} {
    set bterm [[block] findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend front [$bterm getNet] }
  }
  set seen [dict create]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
      if {[$iterm isOutputSignal]} continue
      set master [[$inst getMaster] getName]
      set through [expr {[regexp {^(BUF|INV|CKINV)} $master]
                         || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")}]
      if {!$through} continue
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend front [$pin getNet] }
      }
    }
  }
  dict keys $pins
}

proc open_timing {mode} {
  set ::target_mode $mode
  need $::target_db flow/constraints/${::top}_$mode.sdc {*}$::block_libs
  load_libraries
  read_db $::target_db
  set ::clock_tree_built [tree_built]
  figure clock_tree [expr {$::clock_tree_built ? "propagated" : "ideal"}]
  read_sdc flow/constraints/${::top}_$mode.sdc
  load_parasitics
}
