# Extraction of a level's wires, run by OpenROAD (make's FLOW_EXTRACTOR)
# from extract_wires in flow/scripts/parasitics.tcl. It reads the LEFs and
# the DEF that the layout session wrote, puts the kit's via resistances on
# the cut layers and writes the parasitics of the one extraction corner that
# the rules file holds.
source $::env(EXTRACT_INPUTS)

foreach lef $lefs { read_lef $lef }
read_def $def

# The kit gives its via resistances in its RC file (set_layer_rc -via), in
# the libraries' kilohms. No library is read here, so they go straight onto
# the technology's cut layers, in ohms, where the extractor reads them. A
# cut layer that the file leaves out keeps the technology LEF's value.
set tech [ord::get_db_tech]
set rc [open $rc_file]
set vias 0
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "$rc_file names a cut layer $name that the technology lacks" }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $rc
if {$vias == 0} { error "$rc_file gives no via resistance" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "extracted: $spef ($vias cut layers with their resistance)"
