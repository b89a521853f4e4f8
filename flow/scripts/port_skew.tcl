# The registers beside the pins are clocked at the mean arrival of their
# clock, from which the port budgets count. The tree leaves them up to 95 ps
# earlier (place-11), because most of the top's registers sit behind clock
# gates, so their inputs lost that much setup and their outputs needed as
# much hold delay. Clock buffers in front of their clock pins, one leaf net
# at a time, make up the difference.

proc lag_port_registers {clock regions buffer threshold rounds} {
  set pins [dict create]
  foreach region [[block] getRegions] {
    if {[$region getName] ni $regions} continue
    foreach inst [$region getRegionInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} { dict set pins [string map {\\ ""} [$iterm getName]] 1 }
      }
    }
  }
  puts "[dict size $pins] register clock pins beside the pins"

  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set latency [dict create]
    dict for {pin time} [dict get [::clock_arrival::sinks $clock] slow] {
      dict set latency [get_full_name $pin] $time
    }
    set mean [::clock_arrival::mean $latency]

    # pins behind the mean, by the net that clocks them
    set groups [dict create]
    dict for {name _} $pins {
      if {![dict exists $latency $name]} continue
      set short [expr {$mean - [dict get $latency $name]}]
      if {$short < $threshold} continue
      set pin [get_pins $name]
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin $short]
    }
    puts [format "round %d: mean %.1f ps, %d leaf nets with registers more than %.0f ps early" \
      $round $mean [dict size $groups] $threshold]
    if {![dict size $groups]} break

    dict for {net entries} $groups {
      set shorts [lsort -real [lmap entry $entries { lindex $entry 1 }]]
      set short [lindex $shorts [expr {[llength $shorts] / 2}]]
      set loads [lmap entry $entries { lindex $entry 0 }]
      set count [expr {max(1, int($short / 30.0))}]
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $buffer -load_pins $loads -buffer_name clklag -net_name clklag
        incr inserted
      }
    }
    estimate_parasitics -placement
  }
  puts "$inserted clock buffers in front of the registers beside the pins"
}
