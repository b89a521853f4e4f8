set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out $out/reports

set_thread_count $::env(SYNTH_THREADS)

# the first library sets the units, so the memories' views (in ns) come last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# a tie cell for each constant output, so that the scan outputs can be taken over
set_tie_cells -per_port

set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Registers are kept by name, equal or constant ones too, and never hold the
# complement, so that the rtl check and the equivalence job can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT is the leakiest flavour: weigh it so that it stays a minority
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cell_usage.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
write_netlist $out/$top.v
