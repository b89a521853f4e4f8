set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
source flow/settings/common.tcl
source flow/settings/$level.tcl
set_thread_count $::env(FLOW_THREADS)
file mkdir $build/reports

# a hardened block brings its abstract and its slow-corner view
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set block_lefs {}
set block_libs {}
if {[info exists block]} {
  set block_lefs [list $::env(BLOCK_VIEWS)/$block.lef]
  set block_libs [list $::env(BLOCK_VIEWS)/${block}_$corner.lib]
}

proc load_libraries {} {
  foreach lef [concat $::cell_lefs $::memory_lefs $::block_lefs] {
    read_lef $lef
  }
  foreach lib [concat [cell_libs $::corner] $::memory_libs $::block_libs] {
    read_liberty $lib
  }
}

# Port budgets count from the register nearest the mean clock arrival, which
# the constraints choose as they are read. Read before the wires are
# estimated, they chose a register that stood up to 18 ps off the mean at FF
# once the wires were in (route-10's top), and each stage chose again, so the
# input paths were padded against more than one reference. Where a level's
# settings ask for it, the constraints are read again once the wires stand,
# in the order in which the sign-off reads them.
proc budgets_follow_wires {} {
  if {[info exists ::budgets_with_wires] && $::budgets_with_wires} {
    read_sdc $::flow_sdc
  }
}
proc estimate_wires {args} {
  estimate_parasitics {*}$args
  budgets_follow_wires
}

proc load_timing {} {
  read_sdc $::flow_sdc
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

proc open_stage {name} {
  load_libraries
  read_db $::build/$name.odb
  load_timing
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  write_verilog $::build/$name.v
}

proc block {} { ord::get_db_block }

proc microns {dbu} { expr {double($dbu) / [[block] getDbUnitsPerMicron]} }
proc dbu {microns} { expr {round($microns * [[block] getDbUnitsPerMicron])} }

proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }

# instances of a master, ordered by name
proc instances_of {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc lane_of {inst} {
  if {![regexp {lane[^0-9.]*?\[?([0-9]+)} [$inst getName] -> lane]} {
    error "no lane index in [$inst getName]"
  }
  return $lane
}

proc report_cell_mix {file} {
  set counts [dict create]
  set total 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE CORE_SPACER}} continue
    regexp {_([A-Z]+)$} [$master getName] -> flavour
    dict incr counts $flavour
    incr total
  }
  set out [open $file w]
  puts $out [format "%-8s %8s %7s" flavour cells share]
  dict for {flavour count} $counts {
    puts $out [format "%-8s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  puts $out [format "%-8s %8d" total $total]
  close $out
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# options of the router's own repair, kept with the tool
proc tool_options {} {
  if {[info exists ::env(FLOW_TOOL_OPTIONS)]} {
    uplevel #0 [list source $::env(FLOW_TOOL_OPTIONS)]
  }
}

# A tool may bring its own limits for the clock tree builder and a way to
# keep nets on chosen layers. Without them the tree takes its defaults and
# the nets go where the router puts them.
proc tree_limits {} { return {} }
proc keep_on_layers {layers nets} {
  puts "no way to keep [llength $nets] nets on $layers in this tool"
}
if {[info exists ::env(FLOW_TOOL_PROCS)]} {
  source $::env(FLOW_TOOL_PROCS)
}

# a level's slew margin, in percent of each limit, for the repairs after placement
proc design_margins {} {
  set options [wire_limits]
  if {[info exists ::slew_margin]} { lappend options -slew_margin $::slew_margin }
  return $options
}

# and its longest unrepeated wire, in um
proc wire_limits {} {
  if {[info exists ::repeater_step]} { return [list -max_wire_length $::repeater_step] }
  return {}
}

# and its setup margin, in ps
proc setup_margins {} {
  if {[info exists ::setup_margin]} { return [list -setup_margin $::setup_margin] }
  return {}
}

# Setup repair from the tree on keeps the buffers that it finds, unless a
# level's settings let it take out those that do not pay.
proc buffer_removal {} {
  if {[info exists ::late_buffer_removal] && $::late_buffer_removal} { return {} }
  return -skip_buffer_removal
}
