source flow/scripts/common.tcl

# The slice's views come from its routed database with the extracted
# parasitics, one corner a session. They leave out the port drivers
# (MSR_VIEW_SDC), which would otherwise add the clock port's driver to every
# arc. The memories have a typical view only, so each corner's view uses it.
set ::clock_tree_built 1
load_libraries
read_db $build/final.odb
read_sdc flow/constraints/${top}_func.sdc
source $platform/setRC.tcl
read_spef $build/route.spef

set views $::env(BLOCK_VIEWS)
file mkdir $views
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}

# the top's chains continue the slice's
file copy -force $build/reports/scan_chains.txt $views/scan_chains.txt
