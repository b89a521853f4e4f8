source flow/scripts/common.tcl

load_libraries
read_verilog $::env(FLOW_INPUT)
link_design $top
load_timing

set slice_master [[ord::get_db] findMaster $block]
set slice_w [microns [$slice_master getWidth]]
set slice_h [microns [$slice_master getHeight]]
set slices [instances_of $block]
set rows 2

# Outline. Slices stand in two rows east of the port bay, the spine between
# the rows. The bay widens if the top's own cells need more room than the
# bay and the spine give at the target use.
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set die_height [expr {2 * $edge_margin + $rows * $slice_h + $spine_height}]
set slices_width [expr {$block_columns * $slice_w + ($block_columns - 1) * $block_channel + $edge_margin}]
set needed_bay [expr {($cell_area / $top_utilisation - $spine_height * $slices_width) / $die_height}]
set bay [expr {max($bay_width, $needed_bay)}]
set die_width [snap [expr {$bay + $slices_width}] $site_width]
set die_height [snap $die_height $row_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set summary [open $build/reports/floorplan.txt w]
puts $summary [format "top cell area               %10.1f um2" $cell_area]
puts $summary [format "slice                       %10.3f x %.3f um" $slice_w $slice_h]
puts $summary [format "bay width                   %10.3f um" $bay]
puts $summary [format "spine height                %10.3f um" $spine_height]
puts $summary [format "die                         %10.3f x %.3f um" $die_width $die_height]
puts $summary [format "use of bay and spine        %10.1f %%" \
  [expr {100 * $cell_area / ($bay * $die_height + $spine_height * $slices_width)}]]
close $summary

# slices: the south row upright, the north row mirrored, so that every
# slice has its pins (its north edge) on the spine
if {[llength $slices] != $rows * $block_columns} {
  error "found [llength $slices] $block, the floorplan has [expr {$rows * $block_columns}] places"
}
set index 0
foreach inst $slices {
  set column [expr {$index % $block_columns}]
  set row [expr {$index / $block_columns}]
  set x [expr {$bay + $column * ($slice_w + $block_channel)}]
  if {$row == 0} {
    set y $edge_margin
    set orientation R0
  } else {
    set y [expr {$die_height - $edge_margin - $slice_h}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr index
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $block_halo -halo_width_y $block_halo

# pins
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}
place_pin -pin_name clk -layer $pin_layer_vertical -location [list 3.0 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_horizontal -location [list 0 3.0] -force_to_die_boundary
# Each header and placement port has a stretch of its edge to itself, so
# that its registers can be kept beside its pins.
set west_slot [expr {($die_height - 2 * $edge_margin) / 4}]
set south_slot [expr {($bay - 6.0 - $south_corner_channel) / 4}]
for {set port 0} {$port < 4} {incr port} {
  set low [expr {$edge_margin + $port * $west_slot}]
  set_io_pin_constraint -pin_names [ports_matching [list hdr${port}_* plc${port}_*]] \
    -region [format "left:%.1f-%.1f" $low [expr {$low + $west_slot}]]
}
for {set port 4} {$port < 8} {incr port} {
  set low [expr {6.0 + ($port - 4) * $south_slot}]
  set_io_pin_constraint -pin_names [ports_matching [list hdr${port}_* plc${port}_*]] \
    -region [format "bottom:%.1f-%.1f" $low [expr {$low + $south_slot}]]
}
set east_ports [ports_matching {post_* cpl_*}]
set north_ports [ports_matching {spray_* ring_* scan_*}]
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $north_ports -region [format "top:%.1f-%.1f" 2.0 $bay]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

save_stage floorplan
report_cell_mix $build/reports/cell_mix.txt
