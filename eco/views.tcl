source flow/scripts/common.tcl

# A level's hand-off views from its routed database and parasitics. A
# session writes either one corner's timing view (the abstract with SS) from
# constraints without port drivers (MSR_VIEW_SDC), since a session with
# several corners loaded gives every view the slow clock-to-output, or one
# mode's constraints as the timer read them at SS. For those the parasitics
# are read first, as the sign-off reads them, so that the port budgets'
# reference register is the one nearest the mean arrival with the wires in.
set ::clock_tree_built 1
load_libraries
read_db $::env(VIEW_DB)
if {[info exists ::env(VIEW_MODE)]} {
  source $platform/setRC.tcl
  read_spef $::env(VIEW_SPEF)
  read_sdc $::env(VIEW_SDC)
} else {
  read_sdc $::env(VIEW_SDC)
  source $platform/setRC.tcl
  read_spef $::env(VIEW_SPEF)
}

set out $::env(VIEW_OUT)
file mkdir $out
if {[info exists ::env(VIEW_MODE)]} {
  write_sdc $out/${top}_$::env(VIEW_MODE).sdc
} else {
  write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
  }
}
