source flow/settings/common.tcl
source flow/settings/$::env(FLOW_LEVEL).tcl
set build $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(FLOW_IMAGE_STAGE)] ? $::env(FLOW_IMAGE_STAGE) : "place"}]

foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
if {[info exists block]} {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}
read_def $build/$stage.def

gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
save_image -resolution 0.1 $build/reports/$stage.png
