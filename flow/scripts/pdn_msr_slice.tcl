source flow/scripts/common.tcl
open_stage floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps over the whole slice and M6 straps across
# them, which carry the slice's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 1.2 -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 1.2 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The memories draw most of the slice's current, through their M4 bars. Each
# takes M5 straps of its own, in pairs, joined to the bars and to the M6
# straps. IR analysis draws a memory's current from the middle of its bars,
# so the first pair stands astride that middle. The core straps stop half a
# micron inside the rows' halo above and below a memory, to reach the first
# rail beside it.
set strap_halo_y [expr {$macro_halo - 0.5}]
foreach memory $memories {
  set width [microns [[[ord::get_db] findMaster $memory] getWidth]]
  set offset [expr {fmod(($width - $memory_strap_spacing - $memory_strap_width) / 2, $memory_strap_pitch)}]
  define_pdn_grid -name $memory -voltage_domains CORE -macro -cells $memory \
    -halo [list $macro_halo $strap_halo_y $macro_halo $strap_halo_y]
  add_pdn_stripe -grid $memory -layer M5 -width $memory_strap_width -spacing $memory_strap_spacing \
    -pitch $memory_strap_pitch -offset $offset
  add_pdn_connect -grid $memory -layers {M4 M5}
  add_pdn_connect -grid $memory -layers {M5 M6}
}

pdngen

# The kit's via rule fills the whole crossing of a memory strap and a memory
# bar with M4, 0.096 um high, an even multiple of the M4 width, which the
# deck's rule M4.W.3 forbids. Those vias give way to one of the flow's own,
# whose M4 stays inside the bar at an odd multiple of the width.
set strap_via [odb::dbVia_create [block] memory_strap_via]
foreach {layer box} $memory_strap_via {
  odb::dbBox_create $strap_via [[ord::get_db_tech] findLayer $layer] {*}[lmap value $box { dbu $value }]
}
set replaced 0
foreach net [list [[block] findNet VDD] [[block] findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set via [expr {[$sbox isVia] ? [$sbox getBlockVia] : "NULL"}]
      if {$via eq "NULL" || [$via getViaGenerateRule] eq "NULL"} continue
      if {[[$via getViaGenerateRule] getName] ne $memory_strap_rule} continue
      odb::dbSBox_create $swire $strap_via {*}[$sbox getViaXY] [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr replaced
    }
  }
}
puts "$replaced memory strap vias replaced"

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/reports/grid_$net.rpt
}

save_stage pdn
