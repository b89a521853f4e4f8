# The memories have a typical view only, which serves both corners; a
# hardened block brings its own view of each.
set timing_corners {slow SS fast FF}

proc load_corners {} {
  define_corners {*}[dict keys $::timing_corners]
  foreach lef [concat $::cell_lefs $::memory_lefs $::block_lefs] {
    read_lef $lef
  }
  dict for {name corner} $::timing_corners {
    set libs [concat [cell_libs $corner] $::memory_libs]
    if {[info exists ::block]} {
      lappend libs $::env(BLOCK_VIEWS)/${::block}_$corner.lib
    }
    foreach lib $libs {
      read_liberty -corner $name $lib
    }
  }
}

# the clock tree's wires are estimated on the layer that they will take
proc load_wire_values {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_layer
}

proc open_corners {name} {
  load_corners
  read_db $::build/$name.odb
  read_sdc $::flow_sdc
  load_wire_values
  set_dont_use $::dont_use
}
