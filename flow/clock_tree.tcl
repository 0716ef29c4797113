source flow/common.tcl
source flow/checks.tcl
open_scenes 6_detail_place
set block [ord::get_db_block]

# divider and clock mux beside the clock pin
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set top_row [expr {[dbu $core_y1] - $row_height}]

set divider [instance_named u_clock_reset.lite_divider_q*]
set mux [instance_named u_clock_reset.u_lite_clock_mux.u_and_or]
set select [instance_named u_clock_reset.u_lite_clock_mux.u_select_inverter]
set divider_inverter [[[[$mux findITerm A1] getNet] getFirstOutput] getInst]

# the clock cells stay LVT and keep their size, since timing repair would otherwise swap the mux to SLVT
set db [ord::get_db]
foreach {inst master} [list $mux AO22x2_ASAP7_75t_L $select INVx2_ASAP7_75t_L $divider_inverter INVx2_ASAP7_75t_L] {
  $inst swapMaster [$db findMaster $master]
}
set x [expr {$pin_x - [[$divider getMaster] getWidth] - [dbu 1.0]}]
foreach inst [list $divider $divider_inverter $mux $select] {
  $inst setLocation $x $top_row
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
set_dont_touch [list [$mux getName] [$select getName] [$divider_inverter getName]]

# Each gate of a fine-grained level moves to the centre of its clock pins, the gates that drive only flops and
# macros first, so that the gates above them see their final places. Placement alone leaves a gate beside its
# enable logic, up to 60 um from a word whose column spans 80 um.
if {$fine_gates} {
  set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  set inner {}
  set outer {}
  foreach gate $gates {
    set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[lsearch -glob [lmap iterm $loads { [[$iterm getInst] getMaster] getName }] ICG*] >= 0} {
      lappend outer [list $gate $loads]
    } else {
      lappend inner [list $gate $loads]
    }
  }
  foreach entry [concat $inner $outer] {
    lassign $entry gate loads
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set count [llength $loads]
    $gate setLocation [expr {$x / $count - [[$gate getMaster] getWidth] / 2}] [expr {$y / $count - $row_height / 2}]
    $gate setPlacementStatus PLACED
  }
  puts "clock gates centred: [llength $inner] on flops and macros, [llength $outer] above other gates"
}

# the divider also sits on a scan chain: a buffer of its own before the next scan input leaves hold repair a net to pad
set divider_output [[$divider findITerm QN] getNet]
set scan_loads [lmap iterm [$divider_output getITerms] {
  expr {[$iterm isInputSignal] && [$iterm getInst] ne $divider_inverter ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $scan_loads -buffer_name divider_scan_buffer -net_name divider_scan
detailed_placement

# balanced tree from the clock pin through the clock gates, with the SRAM clock pins among the register sinks
estimate_parasitics -placement
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew

# The divider is clocked from the root buffer beside the pin rather than from a leaf of the balanced tree.
# Its clock-to-output delay and the mux then take the place of the tree's lower levels, so clk_lite
# reaches its registers about when clk reaches its own.
set root_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set trunk [[$root_buffer findITerm Y] getNet]
set divider_clock [$divider findITerm CLK]
set leaf [$divider_clock getNet]
$divider_clock disconnect
$divider_clock connect $trunk
puts "divider clocked from [$trunk getName], was [$leaf getName] with [llength [$leaf getITerms]] pins left"

report_cts -out_file $build_dir/reports/7_clock_tree_cts.rpt
detailed_placement
check_placement -verbose
save_stage 7_clock_tree
