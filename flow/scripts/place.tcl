source flow/scripts/common.tcl
source flow/scripts/scan_stitch.tcl
open_stage scan
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# regions beside the pins and next to the X1 arbiters, each as deep as its
# cells need
proc region_members {patterns} {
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
  return [list $members $area]
}

proc make_region {name box members area} {
  set region [odb::dbRegion_create [block] $name]
  odb::dbBox_create $region {*}$box
  foreach inst $members { $region addInst $inst }
  puts [format "region %s: %d instances, %.1f um2, box %s um" $name [llength $members] $area [lmap value $box { microns $value }]]
}

if {[info exists pin_regions]} {
  set die [[block] getDieArea]
  set margin [dbu $core_margin]
  foreach entry $pin_regions {
    lassign $entry name ports patterns
    set pins {}
    foreach bterm [[block] getBTerms] {
      foreach pattern $ports {
        if {[string match $pattern [$bterm getName]]} { lappend pins [$bterm getBBox] }
      }
    }
    lassign [region_members $patterns] members area
    if {![llength $pins] || ![llength $members]} {
      error "region $name has [llength $pins] pins and [llength $members] instances"
    }
    set x_low [tcl::mathfunc::min {*}[lmap box $pins { $box xMin }]]
    set x_high [tcl::mathfunc::max {*}[lmap box $pins { $box xMax }]]
    set y_low [tcl::mathfunc::min {*}[lmap box $pins { $box yMin }]]
    set y_high [tcl::mathfunc::max {*}[lmap box $pins { $box yMax }]]
    if {$x_high <= [$die xMin] + $margin || $x_low >= [$die xMax] - $margin} {
      set depth [dbu [expr {max($area / $region_use / [microns [expr {$y_high - $y_low}]], $region_min_depth)}]]
      if {$x_high <= [$die xMin] + $margin} {
        set box [list [expr {[$die xMin] + $margin}] $y_low [expr {[$die xMin] + $margin + $depth}] $y_high]
      } else {
        set box [list [expr {[$die xMax] - $margin - $depth}] $y_low [expr {[$die xMax] - $margin}] $y_high]
      }
    } elseif {$y_high <= [$die yMin] + $margin || $y_low >= [$die yMax] - $margin} {
      set depth [dbu [expr {max($area / $region_use / [microns [expr {$x_high - $x_low}]], $region_min_depth)}]]
      if {$y_high <= [$die yMin] + $margin} {
        set box [list $x_low [expr {[$die yMin] + $margin}] $x_high [expr {[$die yMin] + $margin + $depth}]]
      } else {
        set box [list $x_low [expr {[$die yMax] - $margin - $depth}] $x_high [expr {[$die yMax] - $margin}]]
      }
    } else {
      error "region $name: its pins are on no edge of the die"
    }
    make_region $name $box $members $area
  }
}

# Regions against the bay's east edge, that is the west edge of the first
# block column, centred on the spine.
if {[info exists x1_regions]} {
  set die [[block] getDieArea]
  set bay_east [tcl::mathfunc::min {*}[lmap inst [[block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] : [$die xMax]}
  }]]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set half [dbu [expr {$spine_height / 2}]]
  foreach entry $x1_regions {
    lassign $entry name patterns
    lassign [region_members $patterns] members area
    if {![llength $members]} { error "region $name has no instances" }
    set depth [dbu [expr {max($area / $x1_region_use / $spine_height, $region_min_depth)}]]
    make_region $name [list [expr {$bay_east - $depth}] [expr {$middle - $half}] $bay_east [expr {$middle + $half}]] $members $area
  }
}

# placement for the scan order, then the chains
global_placement -density $place_density
source flow/scripts/chains_$level.tcl

# Nets into the hardened blocks, scan wires included, and the long nets
# named in the settings from ports (fast_ports) or register outputs
# (fast_cells), on the upper layers.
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
  keep_on_layers $block_net_layers $block_nets
  puts "[llength $block_nets] nets into blocks on $block_net_layers"
}

proc fast_start_nets {} {
  set starts {}
  if {[info exists ::fast_ports]} {
    foreach bterm [[block] getBTerms] {
      foreach pattern $::fast_ports {
        if {[string match $pattern [$bterm getName]]} {
          lappend starts [$bterm getNet]
          break
        }
      }
    }
  }
  if {[info exists ::fast_cells]} {
    foreach inst [[block] getInsts] {
      set bare [string map {\\ ""} [$inst getName]]
      foreach pattern $::fast_cells {
        if {[string match $pattern $bare]} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend starts [$iterm getNet] }
          }
          break
        }
      }
    }
  }
  return $starts
}

if {[info exists block_net_layers]} {
  set fast_nets {}
  if {[info exists fast_ports]} {
    set fast_nets [get_nets -of_objects [get_ports $fast_ports]]
  }
  if {[info exists fast_cells]} {
    lappend fast_nets {*}[get_nets -of_objects [get_pins -of_objects [get_cells $fast_cells] -filter "direction == output"]]
  }
  if {[llength $fast_nets]} {
    keep_on_layers $block_net_layers $fast_nets
    puts "[llength $fast_nets] long nets from ports and registers on $block_net_layers"
  }
}

estimate_parasitics -placement
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
tool_options
repair_design {*}[wire_limits]

# setup repair without the finish that would touch the clock tree, which is not built yet
repair_timing -setup -skip_last_gasp

# Setup repair leaves small RVT repeaters on the long wires into the hardened
# blocks and does not size them. These wires and the long nets above get the
# settings' repeater, found by walking from each block pin or start net
# through buffers and inverters.
if {[info exists spine_buffer]} {
  set seen [dict create]
  set swapped 0
  set starts [fast_start_nets]
  foreach slice [[block] getInsts] {
    if {![[$slice getMaster] isBlock]} continue
    foreach iterm [$slice getITerms] { lappend starts [$iterm getNet] }
  }
  foreach start $starts {
    set front [list $start]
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
  puts "$swapped repeaters on block and long nets made $spine_buffer"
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
