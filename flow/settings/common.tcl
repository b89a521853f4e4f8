set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# libraries
set cell_lefs [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set memories {fakeram7_128x64 fakeram7_64x28 fakeregfile_128x64}
set memory_lefs [lmap memory $memories { string cat $platform/lef/$memory.lef }]
proc cell_libs {corner} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}
set memory_libs [lmap memory $memories { string cat $lib_dir/$memory.lib }]

# cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_cells {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set row_height 0.270
set site_width 0.054

# scan
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# placement and repair
set buffer_cell BUFx4_ASAP7_75t_R
set tap_distance 25
set sync_first_pattern {*sync*.first*}
set scan_band 5.4

# clock tree
set clock_layer M5
set memory_clock_pins {clk rclk wclk}
set clock_slew 50
set clock_skew 25
set hold_margin 15
# The memories ask 50 ps of hold on every input: hold repair may use the
# delay cells, which placement and setup repair leave alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set scan_enable_max_loads 64

# routing and finish
set route_iterations 16
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set extraction_rules $platform/rcx_patterns.rules
