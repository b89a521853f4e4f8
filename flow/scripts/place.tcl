source flow/scripts/common.tcl
source flow/scripts/scan_stitch.tcl
open_stage scan
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# regions beside the pins, each as deep as its cells need
if {[info exists pin_regions]} {
  set die [[block] getDieArea]
  foreach entry $pin_regions {
    lassign $entry name ports patterns
    set pins {}
    foreach bterm [[block] getBTerms] {
      foreach pattern $ports {
        if {[string match $pattern [$bterm getName]]} { lappend pins [$bterm getBBox] }
      }
    }
    set members {}
    set area 0.0
    foreach inst [[block] getInsts] {
      set bare [string map {\\ ""} [$inst getName]]
      foreach pattern $patterns {
        if {[string match $pattern $bare]} {
          lappend members $inst
          set master [$inst getMaster]
          set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
          break
        }
      }
    }
    if {![llength $pins] || ![llength $members]} {
      error "region $name has [llength $pins] pins and [llength $members] instances"
    }
    set x_low [tcl::mathfunc::min {*}[lmap box $pins { $box xMin }]]
    set x_high [tcl::mathfunc::max {*}[lmap box $pins { $box xMax }]]
    set y_low [tcl::mathfunc::min {*}[lmap box $pins { $box yMin }]]
    set y_high [tcl::mathfunc::max {*}[lmap box $pins { $box yMax }]]
    set margin [dbu $core_margin]
    if {$x_high <= [$die xMin] + $margin} {
      set depth [dbu [expr {$area / $region_use / [microns [expr {$y_high - $y_low}]]}]]
      set box [list [expr {[$die xMin] + $margin}] $y_low [expr {[$die xMin] + $margin + $depth}] $y_high]
    } elseif {$y_high <= [$die yMin] + $margin} {
      set depth [dbu [expr {$area / $region_use / [microns [expr {$x_high - $x_low}]]}]]
      set box [list $x_low [expr {[$die yMin] + $margin}] $x_high [expr {[$die yMin] + $margin + $depth}]]
    } else {
      error "region $name: its pins are on neither the west nor the south edge"
    }
    set region [odb::dbRegion_create [block] $name]
    odb::dbBox_create $region {*}$box
    foreach inst $members { $region addInst $inst }
    puts [format "region %s: %d instances, %.1f um2, box %s um" $name [llength $members] $area [lmap value $box { microns $value }]]
  }
}

# placement for the scan order, then the chains
global_placement -density $place_density
source flow/scripts/chains_$level.tcl

# nets into the hardened blocks, scan wires included, on the upper layers
if {[info exists block_net_layers]} {
  set block_nets {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins [$inst getName]/*] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set pins [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
      if {$pins <= $block_net_max_pins} { lappend block_nets $net }
    }
  }
  set_net_routing -layers $block_net_layers $block_nets
  puts "[llength $block_nets] nets into blocks on $block_net_layers"
}

estimate_parasitics -placement
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design

# setup repair without the finish that would touch the clock tree, which is not built yet
repair_timing -setup -skip_last_gasp

# Setup repair leaves small RVT repeaters on the long wires into the hardened
# blocks and does not size them. These wires get the settings' repeater,
# found by walking from each block pin through buffers and inverters.
if {[info exists spine_buffer]} {
  set seen [dict create]
  set swapped 0
  foreach slice [[block] getInsts] {
    if {![[$slice getMaster] isBlock]} continue
    foreach iterm [$slice getITerms] {
      set front [list [$iterm getNet]]
      while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $block_net_max_pins} continue
        foreach other [$net getITerms] {
          set inst [$other getInst]
          set master [[$inst getMaster] getName]
          if {![regexp {^(BUF|INV)x([0-9]+)} $master -> kind size] || [dict exists $seen [$inst getName]]} continue
          dict set seen [$inst getName] 1
          foreach pin [$inst getITerms] {
            if {[$pin getNet] ne $net} { lappend front [$pin getNet] }
          }
          if {$kind eq "BUF" && $size < 6} {
            replace_cell [get_cells [string map {\\ ""} [$inst getName]]] $spine_buffer
            incr swapped
          }
        }
      }
    }
  }
  puts "$swapped repeaters on block nets made $spine_buffer"
  estimate_parasitics -placement
}
detailed_placement
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/grid_$net.rpt
}
check_placement -verbose

save_stage place
report_cell_mix $build/reports/cell_mix_place.txt

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
source flow/scripts/timing_report.tcl
timing_report $build/reports place

# congestion from a global route
global_route -allow_congestion -verbose -congestion_report_file $build/reports/congestion.rpt
