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
if {[info exists port_register_flavour]} {
  port_registers_to $port_register_flavour
}
if {[info exists port_logic_flavour]} {
  port_logic_to $port_logic_flavour
}
if {[info exists clock_gate_flavour]} {
  clock_gates_to $clock_gate_flavour
}
if {[info exists clock_gate_drive]} {
  clock_gates_drive $clock_gate_drive
}

# scan enable must already have its buffer tree from placement
set scan_enable_loads [llength [[[[block] findBTerm $scan_enable_port] getNet] getITerms]]
if {$scan_enable_loads > $scan_enable_max_loads} {
  error "$scan_enable_port drives $scan_enable_loads pins without a buffer tree"
}

# The tree builder would give the memories a tree of their own, clocked far
# ahead of the registers and past the skew limit. Their clock pins leave the
# net now and join the register tree once it stands, a set lead ahead of it.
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

# timing with the tree
set ::clock_tree_built 1
read_sdc $flow_sdc
load_wire_values
estimate_wires -placement
if {[info exists clock_split_slew]} {
  split_clock_nets $clock_split_slew 3
}

# memories onto the register tree, ahead of its registers
set lanes [dict create]
foreach entry $memory_clocks {
  dict lappend lanes [lane_of [[lindex $entry 1 0] getInst]] $entry
}
dict for {lane entries} $lanes {
  lassign [hang_memories [lindex $entries 0 0] $entries clkmem_$lane $memory_clock_lead] earliest latest mean branches master slew
  puts [format "lane %d memories clocked at %.1f to %.1f ps, registers %.1f ps on average, %d branches of %s, their loads' slew %s ps" \
    $lane $earliest $latest $mean $branches $master $slew]
}
stage_summary tree

# repair at both corners, hold with margin
tool_options
repair_setup -skip_last_gasp {*}[buffer_removal] {*}[setup_margins]
repair_hold_and_design [expr {![info exists port_hold_on_routes] || !$port_hold_on_routes}]
detailed_placement
check_placement -verbose
connect_supplies

save_stage cts
estimate_wires -placement
stage_summary cts
timing_report $build/reports cts "worst of SS and FF, propagated clocks"
