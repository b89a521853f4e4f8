source scripts/targets/common.tcl

# the stand-in for sign-off's sdc, constrained and exceptions checks: port
# delays, check_setup and the exceptions' paths, in one session without
# parasitics
set mode [expr {[info exists ::env(TARGET_MODE)] ? $::env(TARGET_MODE) : "func"}]
set sdc [expr {[info exists ::env(CONSTRAINT_SDC)] ? $::env(CONSTRAINT_SDC) : "flow/constraints/${top}_$mode.sdc"}]
need $target_db $sdc {*}$block_libs
figure mode $mode
figure sdc $sdc

# the sdc's port delays and case analysis are kept on their way to the
# timer, its exceptions held back until their paths are counted
set delays {}
set cases {}
set exceptions {}
foreach {command list} {set_input_delay delays set_output_delay delays set_case_analysis cases} {
  rename ::$command ::sdc_$command
  proc ::$command {args} "lappend ::$list \[list $command \$args\]; uplevel 1 \[list ::sdc_$command {*}\$args\]"
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::$command ::sdc_$command
  proc ::$command {args} "lappend ::exceptions \[list $command \$args\]"
}

load_libraries
read_db $target_db
set clock_tree_built [tree_built]
read_sdc $sdc

proc names {objects} {
  join [lmap object $objects { get_full_name $object }] ,
}

# the value of an option, or nothing
proc option {arguments name} {
  set at [lsearch -exact $arguments $name]
  expr {$at < 0 ? "" : [lindex $arguments $at+1]}
}

# check_setup's warnings of one kind: the count and the names listed
proc check {kind {key ""}} {
  if {$key eq ""} { set key $kind }
  set file $::target_out/constraint_coverage/${::top}_${::mode}_$key.txt
  file mkdir [file dirname $file]
  check_setup -verbose -$kind > $file
  set text [string trim [read [set in [open $file]]]][close $in]
  set count 0
  set listed {}
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> n]} {
      incr count $n
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
      lappend listed $name
    } else {
      error "check_setup -$kind: unread line '$line' in $file"
    }
  }
  if {$count && ![llength $listed]} { error "check_setup -$kind: $count found and none listed in $file" }
  figure $key $count
  return $listed
}

# endpoints untimed before any exception
set untimed [check unconstrained_endpoints unconstrained_endpoints_held_back]

# 3. each exception's paths, counted with the exceptions held back: the
# exception's points and delay side, unconstrained paths included
set number 0
foreach exception $exceptions {
  lassign $exception command arguments
  incr number
  set points {}
  set text $command
  set point ""
  foreach word $arguments {
    if {$point ne ""} {
      lappend points $point $word
      append text : [names $word]
      if {![llength $word]} { miss "exception $number ($command) has an empty $point list" }
      set point ""
    } else {
      append text : $word
      if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} { set point $word }
    }
  }
  set side [expr {$command eq "set_max_delay" || "-setup" in $arguments ? "max"
    : $command eq "set_min_delay" || "-hold" in $arguments ? "min"
    : $command eq "set_multicycle_path" ? "max" : "min_max"}]
  figure exception_$number $text
  if {![llength $points]} { miss "exception $number ($command) names no -from, -through or -to" }
  if {![llength $points] || [lsearch -exact [lmap {name value} $points { llength $value }] 0] >= 0} continue
  set ends [find_timing_paths {*}$points -path_delay $side -unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  figure exception_${number}_paths [llength $ends]
  if {![llength $ends]} { miss "exception $number ($command) matches no path" }
}
figure exceptions $number
foreach exception $exceptions {
  sdc_[lindex $exception 0] {*}[lindex $exception 1]
}

# 1. every port but the clocks has a delay against a clock, is held by case
# analysis or is in an exception's -from (inputs) or -to (outputs)
set clock_ports [lmap port [all_inputs] { expr {$port in [all_inputs -no_clocks] ? [continue] : $port} }]
figure ports_in [llength [all_inputs -no_clocks]]
figure ports_out [llength [all_outputs]]
figure ports_clock [names $clock_ports]
set held {}
foreach case $cases { lappend held {*}[lindex $case 1 end] }
figure ports_case [names $held]
foreach delay $delays {
  lassign $delay command arguments
  if {[option $arguments -clock] eq ""} { miss "$command without a clock on [names [lindex $arguments end]]" }
}
foreach {kind point} {no_input_delay -from no_output_delay -to} {
  foreach name [check $kind] {
    set port [get_ports $name]
    set covers [lmap exception $exceptions {
      lassign $exception command arguments
      expr {$command in {set_max_delay set_false_path} && $port in [option $arguments $point]
        && "-hold" ni $arguments ? $command : [continue]}
    }]
    if {[llength $covers]} {
      figure port_exception $name:[join [lsort -unique $covers] ,]
    } else {
      miss "port $name has no delay, case or exception"
    }
  }
}

# 2. no unclocked register, loop or stray generated clock, and no
# unconstrained endpoint but those that max delay exceptions bound and those
# that false paths left untimed
foreach kind {no_clock loops generated_clocks multiple_clock} {
  foreach name [check $kind] { miss "check_setup -$kind: $name" }
}
foreach name [check unconstrained_endpoints] {
  if {$name ni $untimed} {
    figure endpoint_false_path $name
    continue
  }
  set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set ends [find_timing_paths -to $pin -path_delay max -unconstrained \
    -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint]
  if {[llength $ends] && [llength [lmap end $ends { expr {[sta::PathEnd_is_path_delay $end] ? [continue] : $end} }]] == 0} {
    figure endpoint_max_delay $name
  } else {
    miss "endpoint $name is unconstrained"
  }
}

finish
