source flow/scripts/common.tcl
open_stage pdn

# ASAP7's scan flops have QN only, like the plain flops they replace, so D,
# CLK and QN keep their nets. The chains are stitched after a first global
# placement, in the place stage.
set scan_enable [[block] findNet $scan_enable_port]
set swapped 0
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  set scan_name ""
  foreach {plain scan} $scan_swap {
    if {[string match ${plain}_* $name]} {
      set scan_name [string map [list $plain $scan] $name]
    }
  }
  if {$scan_name eq ""} continue

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_name] $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"
connect_supplies

set out [open $build/reports/scan.txt w]
puts $out "scan flops $swapped"
close $out

save_stage scan
