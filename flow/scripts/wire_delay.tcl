source flow/settings/common.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
file mkdir $build
proc keep_on_layers {layers nets} {
  error "no way to keep nets on $layers in this tool"
}
if {[info exists ::env(FLOW_TOOL_PROCS)]} {
  source $::env(FLOW_TOOL_PROCS)
}

# Buses of repeater chains on an empty die, routed and extracted like the
# layouts, one bus for each choice of direction, layer pair, buffer and
# step. Each bus is eight chains side by side, so that a wire has the
# neighbours that a spine bus or a trunk over busy logic has. Wider
# wires are left out: on this kit the router draws a wide rule at the
# layer's least width, since the cuts under it would have to be as wide.
set chain_length 600.0
set bus_width 8
set bus_pitch 4.32
set chain_start 130.0
set die_size 760.0
set layer_pairs {M4-M5 M6-M7}
set repeaters {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL}
set steps {60 100 150 200}

set chains {}
foreach direction {horizontal vertical} {
  foreach layers $layer_pairs {
    foreach repeater $repeaters {
      foreach step $steps {
        for {set bit 0} {$bit < $bus_width} {incr bit} {
          lappend chains [list $direction $layers $repeater $step $bit]
        }
      }
    }
  }
}

# netlist
set verilog $build/chains.v
set out [open $verilog w]
set ports {}
set body {}
set index 0
foreach chain $chains {
  lassign $chain direction layers repeater step bit
  set count [expr {int($chain_length / $step) + 1}]
  lappend ports "input in_$index" "output out_$index"
  set feed in_$index
  for {set stage 0} {$stage < $count} {incr stage} {
    set next [expr {$stage == $count - 1 ? "out_$index" : "w_${index}_$stage"}]
    if {$next ne "out_$index"} { lappend body "  wire $next;" }
    lappend body "  $repeater r_${index}_$stage (.A($feed), .Y($next));"
    set feed $next
  }
  incr index
}
puts $out "module chains ([join $ports {, }]);"
puts $out [join $body \n]
puts $out "endmodule"
close $out

foreach lef $cell_lefs { read_lef $lef }
foreach lib [cell_libs SS] { read_liberty $lib }
read_verilog $verilog
link_design chains
set die [list 0 0 $die_size $die_size]
initialize_floorplan -die_area $die -core_area [list 2 2 [expr {$die_size - 2}] [expr {$die_size - 2}]] -site $site
source $platform/openRoad/make_tracks.tcl
source $platform/setRC.tcl

proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }

# repeaters in a line, ports at the die's edges
set block [ord::get_db_block]
set bus_index [dict create horizontal 0 vertical 0]
set bit_pitch [dict create horizontal $row_height vertical 3.24]
set index 0
foreach chain $chains {
  lassign $chain direction layers repeater step bit
  set count [expr {int($chain_length / $step) + 1}]
  set pitch [dict get $bit_pitch $direction]
  set base [expr {10.0 + [dict get $bus_index $direction] * ($bus_width * $pitch + $bus_pitch)}]
  set lane [snap [expr {$base + $bit * $pitch}] [expr {$direction eq "horizontal" ? $row_height : $site_width}]]
  if {$bit == $bus_width - 1} { dict incr bus_index $direction }
  for {set stage 0} {$stage < $count} {incr stage} {
    set along [expr {$chain_start + $stage * $step}]
    set inst [$block findInst r_${index}_$stage]
    if {$direction eq "horizontal"} {
      $inst setLocation [dbu [snap $along $site_width]] [dbu $lane]
    } else {
      $inst setLocation [dbu $lane] [dbu [snap $along $row_height]]
    }
    $inst setPlacementStatus PLACED
  }
  if {$direction eq "horizontal"} {
    place_pin -pin_name in_$index -layer M4 -location [list 0.5 [expr {$lane + 0.135}]] -pin_size {0.2 0.024}
    place_pin -pin_name out_$index -layer M4 -location [list [expr {$die_size - 0.5}] [expr {$lane + 0.135}]] -pin_size {0.2 0.024}
  } else {
    place_pin -pin_name in_$index -layer M5 -location [list [expr {$lane + 0.2}] 0.5] -pin_size {0.024 0.2}
    place_pin -pin_name out_$index -layer M5 -location [list [expr {$lane + 0.2}] [expr {$die_size - 0.5}]] -pin_size {0.024 0.2}
  }
  set nets {}
  for {set stage 0} {$stage < $count - 1} {incr stage} {
    set name w_${index}_$stage
    lappend nets $name
  }
  keep_on_layers $layers $nets
  incr index
}
detailed_placement
set_routing_layers -signal M2-M7

global_route
detailed_route -output_drc $build/chains_drc.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/chains.spef
read_spef $build/chains.spef
write_db $build/chains.odb

# delay per 100 um from the first repeater's input to the last one's
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [all_inputs]
set_input_transition 20 [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_load 2 [all_outputs]
set delays [dict create]
set slews [dict create]
set index 0
foreach chain $chains {
  lassign $chain direction layers repeater step bit
  set count [expr {int($chain_length / $step) + 1}]
  set first [sta::vertex_worst_arrival_path [lindex [[get_pins r_${index}_0/A] vertices] 0] max]
  set last [sta::vertex_worst_arrival_path [lindex [[get_pins r_${index}_[expr {$count - 1}]/A] vertices] 0] max]
  set key [list $direction $layers $repeater $step]
  dict lappend delays $key [expr {[sta::time_sta_ui [expr {[$last arrival] - [$first arrival]}]] * 100.0 / (($count - 1) * $step)}]
  for {set stage 1} {$stage < $count} {incr stage} {
    dict lappend slews $key [get_property [get_pins r_${index}_$stage/A] slew_max]
  }
  incr index
}

# mean over the bus, and its worst slew
set report [open $build/wire_delay.txt w]
puts $report [format "%-10s %-6s %-22s %5s %9s %9s" direction layers repeater step ps_100um slew_ps]
dict for {key values} $delays {
  puts $report [format "%-10s %-6s %-22s %5d %9.1f %9.1f" {*}$key \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}[dict get $slews $key]]]
}
close $report
