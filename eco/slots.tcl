source flow/common.tcl
source flow/checks.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set patch_file $::env(ECO_PATCH_NETLIST)

# release 1.0 as routed, then its figures on the extracted wires
open_scenes final/$design
set block [ord::get_db_block]
set build_dir $eco_dir
file mkdir $eco_dir/reports

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getOrigin]
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

# registers by their RTL name, without the escapes of the database and the suffix of synthesis
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict lappend registers [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] $inst
  }
}

proc register_named {name} {
  global registers
  set found [expr {[dict exists $registers $name] ? [dict get $registers $name] : {}}]
  if {[llength $found] != 1} { error "expected one register $name, found [llength $found]" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

# an input port's net after its input buffer, which the logic of the block reads
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} { return [pin_net $buffer Y] }
  }
  return $net
}

# the patch netlist: its port bits by direction, and its cells with their pin connections
proc patch_ports {file direction} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set bits {}
  foreach {match msb lsb names} [regexp -all -inline "\n\\s*$direction\\s+(?:\\\[(\\d+):(\\d+)\\\]\\s*)?(\[^;\]+);" $text] {
    foreach name [split [string map {, " "} $names]] {
      if {$name eq ""} continue
      if {$msb eq ""} {
        lappend bits $name
      } else {
        for {set bit $lsb} {$bit <= $msb} {incr bit} { lappend bits $name\[$bit\] }
      }
    }
  }
  return [lsort $bits]
}

proc read_patch {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set cells {}
  foreach {match master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\\?\S+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)+)\s*\);} $text] {
    set connections {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
      lappend connections $pin $net
    }
    lappend cells [list $master [string trimleft $name \\] $connections]
  }
  return $cells
}

# patch inputs on nets of the release
set inputs [dict create]
for {set bit 0} {$bit < 6} {incr bit} {
  dict set inputs alloc_pointer_n\[$bit\] [pin_net [register_named "u_state_store.alloc_pointer_q\[$bit\]"] QN]
  dict set inputs release_pointer_n\[$bit\] [pin_net [register_named "u_state_store.release_pointer_q\[$bit\]"] QN]
  dict set inputs rdata_next\[$bit\] [pin_net [register_named "u_axil_regs.rdata_q\[$bit\]"] D]
}
dict set inputs core_reset_n [pin_net [register_named u_clock_reset.core_reset_q] QN]
dict set inputs lite_reset_n [pin_net [register_named u_clock_reset.lite_reset_q] QN]
dict set inputs arready_n [pin_net [register_named u_axil_regs.arready_q] QN]
dict set inputs awready_n [pin_net [register_named u_axil_regs.awready_q] QN]
dict set inputs rresp_error_next [pin_net [register_named u_axil_regs.rresp_error_q] D]
dict set inputs bresp_error_next [pin_net [register_named u_axil_regs.bresp_error_q] D]
for {set bit 2} {$bit < 12} {incr bit} {
  dict set inputs araddr\[$bit\] [port_net s_axil_araddr\[$bit\]]
  dict set inputs awaddr\[$bit\] [port_net s_axil_awaddr\[$bit\]]
}
foreach {input port} {arvalid s_axil_arvalid awvalid s_axil_awvalid wvalid s_axil_wvalid} {
  dict set inputs $input [port_net $port]
}

# patch outputs and the register inputs that they take over
set outputs [dict create]
for {set bit 0} {$bit < 6} {incr bit} {
  dict set outputs slots_rdata_next\[$bit\] [[register_named "u_axil_regs.rdata_q\[$bit\]"] findITerm D]
}
dict set outputs slots_rresp_error_next [[register_named u_axil_regs.rresp_error_q] findITerm D]
dict set outputs slots_bresp_error_next [[register_named u_axil_regs.bresp_error_q] findITerm D]

if {[patch_ports $patch_file input] ne [lsort [dict keys $inputs]]} { error "the patch's inputs differ from the nets found for them" }
if {[patch_ports $patch_file output] ne [lsort [dict keys $outputs]]} { error "the patch's outputs differ from the register inputs found for them" }

# the registers whose next state changes, each mode at each corner
set changed_ends [lmap iterm [dict values $outputs] { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]

proc report_changed_ends {stage} {
  global build_dir changed_ends
  foreach scene [sta::scenes] {
    foreach side {max min} {
      report_checks -scenes [$scene name] -path_delay $side -to $changed_ends -format end -group_path_count 8 \
        >> $build_dir/reports/$stage.rpt
    }
  }
}

extract_routed $platform_dir/rcx_patterns.rules
report_scene_summary eco1_before
report_changed_ends eco1_before

set before [cell_states]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
remove_fillers

# the patch's cells and nets, named eco1_*
set nets [dict create]
proc patch_net {name} {
  global nets inputs block
  if {[dict exists $inputs $name]} { return [dict get $inputs $name] }
  if {[string first ' $name] >= 0} { error "constant $name in the patch" }
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block eco1_[string trim [string map {[ _ ] {}} $name] _]]
  }
  return [dict get $nets $name]
}

set patch_cells {}
foreach cell [read_patch $patch_file] {
  lassign $cell master_name name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name in the libraries" }
  set inst [odb::dbInst_create $block $master eco1_[string trim $name _]]
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [patch_net $net_name]
  }
  lappend patch_cells $inst
}
dict for {name iterm} $outputs {
  if {![dict exists $nets $name]} { error "the patch does not drive $name" }
  $iterm disconnect
  $iterm connect [dict get $nets $name]
}
puts "eco1: patch of [llength $patch_cells] cells from $patch_file"

# Each new cell starts at the mean of the pins that it connects to, on start cells first and then on new cells
# already placed, and is legalized with every start cell locked.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed [dict create]
set pending $patch_cells
while {[llength $pending]} {
  set next {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[lsearch -exact $patch_cells $other_inst] >= 0 && ![dict exists $placed [$other_inst getName]]} continue
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} {
      lappend next $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $next] == [llength $pending]} { error "patch cells without placed neighbours: [lmap inst $next { $inst getName }]" }
  set pending $next
}

proc lock_start_cells {} {
  global before
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start_cells {} {
  global before
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

lock_start_cells
detailed_placement
check_placement -verbose

# Repairs reach only the patch: every start cell and every net that the patch does not touch is kept as it is.
set touched_nets [dict create]
foreach inst $patch_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched_nets [$net getName] $net }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && ![$net isSpecial]} { $net setDoNotTouch 1 }
}
repair_design
repair_timing -setup
repair_hold_misses $hold_margin
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
unlock_start_cells

# the nets whose pins the change added, resized or moved get new wires
set rerouted [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] $net }
  }
}
dict for {name net} $inputs { dict set rerouted [$net getName] $net }
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental -congestion_report_file $eco_dir/reports/eco1_congestion.rpt
report_overflow $eco_dir/reports/eco1_congestion.rpt
if {[report_entries $eco_dir/reports/eco1_congestion.rpt]} { error "the routes of the changed nets end with overflow" }
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
check_route_violations $eco_dir/reports/eco1_drc.rpt
if {[wiring_faults]} { error "the routed wiring has opens or dead ends" }

# fill again, around the new cells
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies

# Changes against release 1.0, fill apart: the rows are filled again around the new cells, so fill cells
# come and go where the new cells stand.
set after [cell_states]
set changes [dict create added {} removed {} resized {} moved {}]
dict for {name state} $after {
  if {[lindex $state 0] in $fill_cells} continue
  if {![dict exists $before $name]} {
    dict lappend changes added $name
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    dict lappend changes resized $name
  } elseif {[dict get $before $name] ne $state} {
    dict lappend changes moved $name
  }
}
set fill_removed 0
dict for {name state} $before {
  if {[dict exists $after $name]} continue
  if {[lindex $state 0] in $fill_cells} { incr fill_removed } else { dict lappend changes removed $name }
}
set fill_added [llength [lmap name [dict keys $after] { expr {[dict exists $before $name] ? [continue] : $name} }]]
set fill_added [expr {$fill_added - [llength [dict get $changes added]]}]

set channel [open $eco_dir/reports/eco1_changes.txt w]
dict for {kind names} $changes {
  puts $channel "cells $kind [llength $names]: [lsort $names]"
}
puts $channel "fill cells removed $fill_removed, added $fill_added"
puts $channel "nets rerouted [dict size $rerouted]: [lsort [dict keys $rerouted]]"
close $channel
puts "eco1: [llength [dict get $changes added]] cells added, [llength [dict get $changes removed]] removed,\
 [llength [dict get $changes resized]] resized, [llength [dict get $changes moved]] moved, [dict size $rerouted] nets routed again,\
 fill $fill_removed removed and $fill_added added"

# the changed database and its final views
file mkdir $eco_dir/final
write_db $eco_dir/eco1.odb
write_db $eco_dir/final/$design.odb
write_def $eco_dir/final/$design.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $eco_dir/final/$design.v

extract_routed $platform_dir/rcx_patterns.rules
report_scene_summary eco1_after
report_changed_ends eco1_after
report_check_types -max_slew -max_capacitance -max_fanout -violators
