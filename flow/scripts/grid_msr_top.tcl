# The top's power grid, built by the pdn stage without its east-edge strap,
# and again with it by the route stage once the cells are placed.
#
# Rails and M5/M6 straps where the top's own cells stand (bay and spine),
# M7 straps over the whole die, which carry the top's supply pins and meet
# the slices' M6 straps.
proc define_top_grid {} {
  global rail_width m5_width m5_pitch m6_width m6_pitch m7_width m7_pitch block
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 1.2
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 1.2
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.128 -pitch $m7_pitch -offset 2.0 -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # pdngen's default M6-M7 cut arrays are closer than the via spacing rule
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

  # The M7 straps of the die cross the slices; a grid of the slices' own
  # would draw straps off the die's pitch that meet nothing.
  define_pdn_grid -name slices -voltage_domains CORE -macro -cells $block -halo {0 0 0 0} -grid_over_boundary
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# The M5 pitch leaves the last strap 9 um short of the core's east edge, and
# the posting port buffers and their delay cells there hung on M1 and M2
# rail fed from the west alone: 3.51% static drop on VDD (route-15's IR
# check). One more strap pair just inside the east edge feeds them, and
# pdngen carries the M6 straps to it. Drawn in the pdn stage it moved every
# cell of the placement, whose route then kept 12 to 22 markers at the west
# edge's pins and the bay's corner (route-16); so the route stage draws it on
# the placed and clocked layout, where it moves no cell.
proc add_east_strap {} {
  global m5_width m5_pitch
  set core [[block] getCoreArea]
  set east_offset [expr {[microns [expr {[$core xMax] - [$core xMin]}]] - 1.2 - $m5_width}]
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $east_offset -number_of_straps 1
}
