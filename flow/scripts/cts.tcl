source flow/scripts/common.tcl
source flow/scripts/corners.tcl
source flow/scripts/clock_tree.tcl
source flow/scripts/port_buffers.tcl
source flow/scripts/hold_repair.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/timing_report.tcl
open_corners place
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
rename_port_namesakes
buffer_bare_ports [[ord::get_db] findMaster [expr {[info exists port_buffer_cell] ? $port_buffer_cell : $buffer_cell}]]

# scan enable must already have its buffer tree from placement
set scan_enable_loads [llength [[[[block] findBTerm $scan_enable_port] getNet] getITerms]]
if {$scan_enable_loads > $scan_enable_max_loads} {
  error "$scan_enable_port drives $scan_enable_loads pins without a buffer tree"
}

# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers, and pay for it in hold buffers. Their clock pins
# leave the net now and join the register tree once it stands.
set memory_clocks {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $memories} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $memory_clock_pins || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lappend pins $iterm
    $iterm disconnect
  }
  if {[llength $pins]} { lappend memory_clocks [list $net $pins] }
}
puts "[llength $memory_clocks] memories held back from the tree"

# tree
set tree_options $clock_tree_options
if {[file exists flow/scripts/trunk_$level.tcl]} {
  source flow/scripts/trunk_$level.tcl
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[tree_limits] {*}$tree_options

# memories onto the register tree
set index 0
foreach entry $memory_clocks {
  lassign $entry net pins
  hang_on_tree $net $pins clkmem_$index
  incr index
}

# timing with the tree
set ::clock_tree_built 1
read_sdc $flow_sdc
load_wire_values
estimate_parasitics -placement
stage_summary tree

# repair at both corners, hold with margin
tool_options
repair_timing -setup -skip_last_gasp -skip_buffer_removal {*}[setup_margins]
repair_hold_and_design
detailed_placement
check_placement -verbose
connect_supplies

save_stage cts
estimate_parasitics -placement
stage_summary cts
timing_report $build/reports cts "worst of SS and FF, propagated clocks"
