source flow/common.tcl
source flow/checks.tcl
open_stage 4_slices

# Each SRAM brings all of its data pins out on M4 along one edge, and global routing overflowed where they
# fan out. A strip of low density beside that edge, corners included, leaves their escape routes room. The strips
# guide global placement only: legalization counts fixed taps and sliced registers in them as faults.
set macros [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set strips {}
foreach inst $macros {
  lassign [instance_box $inst] x0 y0 x1 y1
  if {[$inst getOrient] in {MY R180}} {
    set strip [list [expr {$x1 + $macro_halo}] [expr {$x1 + $macro_halo + $pin_edge_strip}]]
  } else {
    set strip [list [expr {$x0 - $macro_halo - $pin_edge_strip}] [expr {$x0 - $macro_halo}]]
  }
  set region [list [lindex $strip 0] [expr {max($core_y0, $y0 - $macro_halo - $pin_edge_strip)}] \
    [lindex $strip 1] [expr {min($core_y1, $y1 + $macro_halo + $pin_edge_strip)}]]
  set facing_macro 0
  foreach other $macros {
    lassign [instance_box $other] a0 b0 a1 b1
    if {$other ne $inst && [lindex $region 0] < $a1 && $a0 < [lindex $region 2] && [lindex $region 1] < $b1 && $b0 < [lindex $region 3]} { set facing_macro 1 }
  }
  if {!$facing_macro} { lappend strips [create_blockage -region $region -max_density $pin_edge_density] }
}

# Between the outer macro columns and the core edges only the port logic belongs. Datapath cells placed there
# pulled nets across the macros, where only M6 runs horizontally, and global routing overflowed at the state
# banks' pin edges. A low density keeps those strips mostly to the port registers and buffers.
lassign [slice_region] slice_x0 slice_y0 slice_x1 slice_y1
foreach inst $macros {
  lassign [instance_box $inst] x0 y0 x1 y1
  if {$x1 <= $slice_x0} {
    lappend strips [create_blockage -region [list $core_x0 $y0 [expr {$x0 - $macro_halo}] $y1] -max_density $outer_strip_density]
  } elseif {$x0 >= $slice_x1} {
    lappend strips [create_blockage -region [list [expr {$x1 + $macro_halo}] $y0 $core_x1 $y1] -max_density $outer_strip_density]
  }
}

# timing- and routability-driven global placement around the fixed macros and sliced registers
global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_routing_target -density $place_density
foreach blockage $strips { odb::dbBlockage_destroy $blockage }
if {$spares} { source flow/spares.tcl }
source flow/scan_chains.tcl

# A buffer at every port that switches. The test inputs are constant in the functional constraints, so the
# port buffering passes them by and they get their buffer one by one.
buffer_ports -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { [$iterm getInst] getMaster }]
  if {[llength [lsearch -all -inline -not -glob [lmap master $loads { $master getName }] BUF*]]} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${port}_buffer -net_name ${port}_buffered
  }
}

# buffering of high-fanout nets, such as the scan enable, repair of slew and capacitance, and legal rows
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary 5_global_place
check_constraints $build_dir/reports/5_global_place_check_setup.rpt
check_macros
check_supplies

save_stage 5_global_place
write_verilog -remove_cells [list $tap_cell] $build_dir/5_global_place.v
