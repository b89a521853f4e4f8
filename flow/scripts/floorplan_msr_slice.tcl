source flow/scripts/common.tcl

load_libraries
read_verilog $::env(FLOW_INPUT)
link_design $top
load_timing

# outline: the cell area after the scan swap, grown to its routed size, with
# the memories, at the target use
set cell_area 0.0
set memory_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
    continue
  }
  set name [$master getName]
  foreach {plain scan} $scan_swap {
    if {[string match ${plain}_* $name]} {
      set twin [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
      set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
proc size_of {master} {
  set master [[ord::get_db] findMaster $master]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}
lassign [size_of fakeregfile_128x64] bitmap_w bitmap_h
lassign [size_of fakeram7_128x64] context_w context_h
lassign [size_of fakeram7_64x28] tag_w tag_h
set gap [expr {2 * $macro_halo}]

# a small netlist still needs room for both lanes' memories and a middle strip
set lane_width [expr {2 * $bitmap_w + $merge_gap + $gap + $context_w}]
set routed_area [expr {$routed_growth * $cell_area}]
set core_area [expr {($routed_area + $memory_area) / $utilisation}]
set core_width [expr {max(sqrt($core_area / $aspect_ratio), 2 * $lane_width + $merge_gap)}]
set core_width [snap $core_width $site_width]
set core_height [snap [expr {$core_width * $aspect_ratio}] [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set summary [open $build/reports/floorplan.txt w]
puts $summary [format "cell area after scan swap  %10.1f um2" $cell_area]
puts $summary [format "expected when routed       %10.1f um2 (x %.3f)" $routed_area $routed_growth]
puts $summary [format "memory area                %10.1f um2" $memory_area]
puts $summary [format "target use                 %10.1f %%" [expr {100 * $utilisation}]]
puts $summary [format "core                       %10.3f x %.3f um" $core_width $core_height]
puts $summary [format "die                        %10.3f x %.3f um" $die_width $die_height]
close $summary

# Memories. Each lane holds its bitmaps as two facing pairs with the merge
# logic between them, its contexts beside them and its tags near the pins.
# Lane 0 is drawn in the west half and lane 1 is its mirror image in x.
# Every memory has its pins on its west edge in R0, so MY turns them east.
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]

# Lane 1 is mirrored from an edge pulled in by less than 0.144 um, so that
# its bitmaps sit on the M3 and M5 tracks exactly as lane 0's of the same
# orientation do. Mirrored from the core's edge itself, lane 1's inner
# bitmaps have an M5 track 8 nm inside their pins, and a via that the router
# drops on it breaks spacing to the bitmap's own M4 bars and obstruction.
set m3_track [[[ord::get_db_tech] findLayer M3] getPitch]
set m5_track [[[ord::get_db_tech] findLayer M5] getPitch]
set track_period $m5_track
while {$track_period % $m3_track} {
  incr track_period $m5_track
}
set bitmap_shift [expr {[dbu $x1] - [dbu $x0] - [dbu [expr {2 * $bitmap_w + $merge_gap}]]}]
set x1 [microns [expr {[dbu $x1] - $bitmap_shift % $track_period}]]

# lane 0 places as {x y orientation}, from the core's lower-left corner
set bitmap_places [list \
  [list 0 0 MY] \
  [list [expr {$bitmap_w + $merge_gap}] 0 R0] \
  [list 0 [expr {$bitmap_h + $gap}] MY] \
  [list [expr {$bitmap_w + $merge_gap}] [expr {$bitmap_h + $gap}] R0]]
set context_x [expr {2 * $bitmap_w + $merge_gap + $gap}]
set context_places [list \
  [list $context_x 0 MY] \
  [list $context_x [expr {$context_h + $gap}] MY]]
set tag_top [expr {$core_height - $tag_margin - $tag_h}]
set tag_places [list \
  [list $context_x $tag_top MY] \
  [list $context_x [expr {$tag_top - $tag_h - $gap}] MY]]

proc mirrored {orientation} {
  dict get {R0 MY MY R0 MX R180 R180 MX} $orientation
}

set placed 0
foreach {master places} [list fakeregfile_128x64 $bitmap_places fakeram7_128x64 $context_places fakeram7_64x28 $tag_places] {
  lassign [size_of $master] width height
  set by_lane [dict create]
  foreach inst [instances_of $master] {
    dict lappend by_lane [lane_of $inst] $inst
  }
  dict for {lane insts} $by_lane {
    if {[llength $insts] != [llength $places]} {
      error "lane $lane has [llength $insts] $master, the floorplan has places for [llength $places]"
    }
    foreach inst $insts place $places {
      lassign $place x y orientation
      if {$lane == 0} {
        set x [expr {$x0 + $x}]
      } else {
        set x [expr {$x1 - $x - $width}]
        set orientation [mirrored $orientation]
      }
      place_macro -macro_name [$inst getName] -location [list $x [expr {$y0 + $y}]] -orientation $orientation
      $inst setPlacementStatus FIRM
      incr placed
    }
  }
}
puts "placed $placed memories"

# rows stop a halo short of each memory, which keeps cells off its edges
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins on the spine edge, the clock in its middle
place_pin -pin_name $clock_port -layer $pin_layer \
  -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
set_io_pin_constraint -direction input -region $spine_edge:*
set_io_pin_constraint -direction output -region $spine_edge:*
place_pins -hor_layers $pin_side_layer -ver_layers $pin_layer -corner_avoidance 2

save_stage floorplan
report_cell_mix $build/reports/cell_mix.txt
