source flow/scripts/common.tcl
source flow/scripts/corners.tcl
source flow/scripts/stage_report.tcl
source flow/scripts/timing_report.tcl
source flow/scripts/hold_repair.tcl
source flow/scripts/route_markers.tcl
set ::clock_tree_built 1
open_corners cts
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Grid straps that the level draws only once its cells stand, so that they
# move none (flow/scripts/grid_msr_top.tcl): the grid is defined again with
# them, its wiring taken up and built anew.
if {[file exists flow/scripts/grid_$level.tcl]} {
  source flow/scripts/grid_$level.tcl
  define_top_grid
  add_east_strap
  pdngen -ripup
  pdngen
  connect_supplies
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/reports/grid_route_$net.rpt
  }
}

# Global route. The router goes on past an overflow that it cannot clear,
# so the stage stops here on any overflow in its report, and detailed
# routing never starts on a congested route.
set congestion $build/reports/congestion_route.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
set overflow [check_overflow $congestion]
estimate_wires -global_routing
stage_summary groute overflow $overflow

# repair on the global routes
global_route -start_incremental
tool_options
repair_setup -skip_last_gasp {*}[buffer_removal] {*}[setup_margins]
repair_hold_and_design
detailed_placement
file delete -force $congestion
global_route -end_incremental
set overflow [check_overflow $congestion]
connect_supplies
estimate_wires -global_routing
stage_summary groute_repaired overflow $overflow

# antennas, then the detailed route
set antenna_nets [check_antennas -report_file $build/reports/antenna_groute.rpt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
}
# The router's passes are bounded so that a route that does not converge ends
# with its markers reported, in a time that CI can wait for.
proc route_in_detail {} {
  detailed_route -output_drc $::build/reports/route_drc.rpt -verbose 1 -droute_end_iter $::route_iterations
  set markers 0
  if {[file exists $::build/reports/route_drc.rpt]} {
    set report [open $::build/reports/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  return $markers
}

# Extraction may refuse a layout with shorts. The stage then still ends,
# with the global route's estimate, so that its markers are reported and the
# finish and GDS can follow.
source flow/scripts/parasitics.tcl
proc extract_or_estimate {} {
  if {[catch {extract_wires $::build/route.spef} message]} {
    puts "extraction refused: $message"
    file delete -force $::build/route.spef
    estimate_wires -global_routing
    return 0
  }
  dict for {scene corner} $::timing_corners {
    read_spef -corner $scene $::build/route.spef
  }
  budgets_follow_wires
  return 1
}

# A route that ends with a few markers is taken up again from its wires:
# route-7's top ended its 16 iterations with 10, and a further call from its
# wires closed them. Markers still left after three calls name nets that
# lose their wires and are routed again from a new incremental global route,
# up to route_clearings times: route-16's top kept 12 markers after three
# calls, at the west edge's pins and where the spine's south edge meets the
# bay (shorts and end-of-line spacings on M3 to M7).
if {![info exists route_clearings]} { set route_clearings 2 }
proc route_closed {} {
  set markers [route_in_detail]
  for {set call 1} {$call <= 2 && $markers > 0} {incr call} {
    set markers [route_in_detail]
  }
  for {set clearing 1} {$markers > 0 && $clearing <= $::route_clearings} {incr clearing} {
    set nets [marker_nets $::build/reports/route_drc.rpt]
    set destroyed [route_nets_again $nets $::build/reports/congestion_route_clear_$clearing.rpt]
    puts "clearing $clearing: $markers markers, $destroyed nets routed again"
    set markers [route_in_detail]
  }
  return $markers
}
set markers [route_closed]

# Detailed routing leaves some data nets slower than the global route's
# estimate (up to 152 ps against the 110 ps repair target in route-4), so
# slew is repaired once more on the extracted wires.
set rerouted 0
if {$markers == 0 && (![info exists route_repair_round] || $route_repair_round) && [extract_or_estimate]} {
  source flow/scripts/route_repair.tcl
  set rerouted [repair_routed]
  set markers [route_closed]
}
# Where the settings ask for it, the input paths' delay cells are set again
# on the extracted wires (flow/scripts/port_windows.tcl), as the same ECO, in
# rounds: the router moves neighbouring wires too, which shifted untouched
# input paths by up to 19 ps at SS in the first trial on route-11's top.
if {$markers == 0 && [info exists port_window_rounds]} {
  source flow/scripts/route_repair.tcl
  source flow/scripts/port_windows.tcl
  for {set round 1} {$round <= $port_window_rounds && $markers == 0 && [extract_or_estimate]} {incr round} {
    set changed [repair_routed set_port_windows]
    puts "port window round $round: $changed nets routed again"
    if {$changed == 0} break
    incr rerouted $changed
    set markers [route_closed]
  }
}
set antenna_nets [check_antennas -report_file $build/reports/antenna_route.rpt]

# nets without wire
set unrouted {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set out [open $build/reports/unrouted.txt w]
puts $out [join $unrouted \n]
close $out

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage route

# timing on extracted parasitics, the file read for each corner
if {[extract_or_estimate]} {
  set parasitics "extracted by OpenROAD, [file tail $extraction_rules]"
  set timing "worst of SS and FF, propagated clocks, extracted"
} else {
  set parasitics "estimated from the global route, extraction refused"
  set timing "worst of SS and FF, propagated clocks, estimated"
}
stage_summary route overflow $overflow router_markers $markers unrouted_nets [llength $unrouted] antenna_nets $antenna_nets \
  repaired_nets $rerouted parasitics $parasitics
timing_report $build/reports route $timing
report_wire_length -summary > $build/reports/wire_length_route.txt
