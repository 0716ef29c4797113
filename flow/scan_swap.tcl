source flow/common.tcl
open_stage 2_power_grid

# plain flip-flops become their scan twins, with the scan enable from its port and the scan input held on the
# flop's own output until the chains are stitched; ASAP7's scan flops have the same inverted output
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} $plain -> drive vt]} continue
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect
puts "scan flops: $swapped swapped"

save_stage 3_scan
