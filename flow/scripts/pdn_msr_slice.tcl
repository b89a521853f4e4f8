source flow/scripts/common.tcl
open_stage floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps over the whole slice and M6 straps across
# them, which carry the slice's supply pins. The M5 pitch leaves most M5
# tracks between the bitmap memories to their wiring.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 1.2 -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 1.2 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the memories' supply pins are M4 bars, met by the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/reports/grid_$net.rpt
}

save_stage pdn
