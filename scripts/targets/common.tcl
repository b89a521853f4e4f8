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

# Parasitics: extracted with the kit's rules on a routed database, estimated
# from the placement before routing, and kept as SPEF for flat timing. A SPEF
# newer than the database is read again rather than extracted anew.
proc load_parasitics {} {
  set source [string map {/ _ . _} [file rootname $::target_db]]
  set spef $::target_out/spef/${source}_$::corner.spef
  file mkdir [file dirname $spef]
  if {[file exists $spef] && [file mtime $spef] > [file mtime $::target_db]} {
    read_spef $spef
    figure parasitics [expr {[routed] ? "extracted" : "estimated"}]
  } elseif {[routed]} {
    set rules $::platform/rcx_patterns.rules
    need $rules
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
    figure parasitics extracted
  } else {
    source $::platform/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
    figure parasitics estimated
  }
  return $spef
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
