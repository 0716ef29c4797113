source flow/common.tcl
source flow/checks.tcl
set ::clock_tree_built 1
open_scenes 10_detail_route
set block [ord::get_db_block]

# cells as routed, to tell what the repairs change
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $states
}

# timing and limits on the extracted wires of the detailed route
extract_routed $platform_dir/rcx_patterns.rules
report_scene_summary 11_eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators
set before [cell_states]

# Repairs in both modes at both corners. Setup first, then slew and capacitance, then hold at the ends that miss
# the margin, since each hold buffer lands in the crowded datapath.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup {*}$setup_repair_options
repair_design
repair_hold_misses $hold_margin
detailed_placement
check_placement -verbose

# nets whose pins were added, resized or moved get new wires
set after [cell_states]
set added 0
set resized 0
set moved 0
set touched [dict create]
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[dict get $before $name] ne $state} {
    incr moved
  } else {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set removed [llength [lmap name [dict keys $before] { expr {[dict exists $after $name] ? [continue] : $name} }]]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved, [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $build_dir/reports/11_eco_congestion.rpt
report_overflow $build_dir/reports/11_eco_congestion.rpt
if {[report_entries $build_dir/reports/11_eco_congestion.rpt]} { error "the routes of the repaired nets end with overflow" }
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
check_route_violations $build_dir/reports/11_eco_drc.rpt
if {[wiring_faults]} { error "the routed wiring has opens or dead ends" }
check_macros
check_supplies

save_stage 11_eco

extract_routed $platform_dir/rcx_patterns.rules
report_scene_summary 11_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
