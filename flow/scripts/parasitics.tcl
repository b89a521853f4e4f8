# Extracted parasitics of the session's routed layout, by OpenROAD's
# extractor (flow/scripts/extract.tcl) on a DEF of it, with the platform's
# rules file and the kit's via resistances.
#
# The layout tool's own extractor gives the same wires other parasitics:
# on route-13's top it put 209.6 pF to ground where OpenROAD's put 134.1 pF,
# 348.2 pF in all against 327.8 pF, and 1.5% less resistance, and one timer
# on the same layout read a mean clock arrival of 628.9 ps at SS from its
# parasitics against 654.9 ps from OpenROAD's. Timed on OpenROAD's
# extraction, the layout tool's timer read the sign-off's setup miss of
# route-13's top to within 0.4 ps (runs/route-14.rst), so the repairs after
# routing, the slice's views and the ECO time the wires that way.
proc extract_wires {spef} {
  set dir $::build/extraction
  file mkdir $dir
  write_def $dir/layout.def
  set inputs [open $dir/inputs.tcl w]
  puts $inputs [list set lefs [concat $::cell_lefs $::memory_lefs $::block_lefs]]
  puts $inputs [list set def $dir/layout.def]
  puts $inputs [list set spef $spef]
  puts $inputs [list set rules $::extraction_rules]
  puts $inputs [list set rc_file $::platform/setRC.tcl]
  close $inputs
  set extractor openroad
  if {[info exists ::env(FLOW_EXTRACTOR)]} { set extractor $::env(FLOW_EXTRACTOR) }
  file delete -force $spef
  set failed [catch {
    exec env EXTRACT_INPUTS=$dir/inputs.tcl $extractor -exit -no_splash -threads $::env(FLOW_THREADS) \
      flow/scripts/extract.tcl >& $dir/extract.log
  } message]
  if {$failed || ![file exists $spef]} {
    error "extraction of [file tail $spef] failed, see $dir/extract.log: $message"
  }
  file delete $dir/layout.def
}
