# The signal nets named by a detailed route's markers, clock and supply nets
# aside: the layout stage and the B0 ECO route them again from a new
# incremental global route when calls of the detailed route leave markers.
proc marker_nets {report_file} {
  set report [open $report_file]
  set text [read $report]
  close $report
  set nets [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    dict set nets $name $net
  }
  if {![dict size $nets]} { puts "the markers in $report_file name no signal net" }
  dict values $nets
}

# Destroys the wires of the nets given and routes them again globally.
# Returns the number of wires destroyed.
proc route_nets_again {nets congestion_file} {
  global_route -start_incremental
  set destroyed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  file delete -force $congestion_file
  global_route -end_incremental -congestion_report_file $congestion_file
  return $destroyed
}
