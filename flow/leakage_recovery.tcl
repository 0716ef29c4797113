source flow/common.tcl
source flow/checks.tcl

set ::clock_tree_built 1
open_scenes 11_eco

proc worst_slack {side} {
  set worst INF
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
  }
  return $worst
}

proc violation_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# the SRAMs are left out, since their leakage does not change
proc report_leakage {label} {
  global modes
  set scene [sta::find_scene [lindex $modes 0]_slow]
  report_power -scene [$scene name] -digits 4
  set groups [sta::design_power $scene]
  set leakage [expr {([lindex $groups 6] + [lindex $groups 10] + [lindex $groups 14]) * 1e3}]
  puts [format "leakage %s: %.4f mW in standard cells at %s" $label $leakage [$scene name]]
}

proc report_flavours {label} {
  global leakage_steps
  set flavours [lsort -unique [concat {*}$leakage_steps]]
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach flavour $flavours {
      if {[string match *$flavour [[$inst getMaster] getName]]} { dict incr counts $flavour }
    }
  }
  puts "cells by flavour $label: $counts"
}

# Port paths count from the mean clock arrival, which sign-off finds at another register than the flow, and
# sign-off read a leaf-stream path with two swapped cells 5 ps slower than the flow did (r25). Cells on paths
# from inputs or to outputs are left as they are.
proc port_path_cells {} {
  set cells [dict create]
  foreach cell [concat [get_fanout -flat -only_cells -from [all_inputs -no_clocks]] \
                  [get_fanin -flat -only_cells -to [all_outputs]]] {
    dict set cells [get_full_name $cell] 1
  }
  return $cells
}

# combinational cells of one flavour off the clock network and the port paths
# Registers and clock gates are sequential, and taps, fill, ties and the SRAMs are not of the class CORE.
proc swap_candidates {flavour} {
  global port_cells
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match *$flavour [$master getName]] || [$master getType] ne "CORE" || [$master isSequential]
        || [$inst isDoNotTouch] || [dict exists $port_cells [get_full_name [sta::db_to_sta_inst $inst]]]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
    }
    foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] {
      if {[llength [get_property $pin clocks]]} { set clocked 1 }
    }
    if {!$clocked} { lappend candidates $inst }
  }
  return $candidates
}

proc cell_slack {inst} {
  set slack INF
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

# from the latest input to the latest output
proc cell_delay {inst} {
  set input_arrival -INF
  set output_arrival -INF
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] {
    set arrival [get_property $pin arrival_max]
    if {[get_property $pin direction] eq "input"} {
      set input_arrival [expr {max($input_arrival, $arrival)}]
    } else {
      set output_arrival [expr {max($output_arrival, $arrival)}]
    }
  }
  if {abs($input_arrival) > 1e20 || abs($output_arrival) > 1e20} { return 0.0 }
  expr {max(0.0, $output_arrival - $input_arrival)}
}

# worst slack of the cell and of the cells on its nets
# A slower cell also changes the load of its drivers and the output slew of the cells that it drives, and the
# timer takes the worst slew at a pin for every path through it.
proc near_slack {inst} {
  set slack [cell_slack $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { set slack [expr {min($slack, [cell_slack [$other getInst]])}] }
    }
  }
  return $slack
}

proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $shapes
}

# the same cell in the slower flavour, with the footprint and pin shapes of the faster one
set slower_masters [dict create]
proc slower_master {master from to} {
  global slower_masters corner_libs
  set name [$master getName]
  if {[dict exists $slower_masters $name]} { return [dict get $slower_masters $name] }
  set slower_name [string range $name 0 end-[string length $from]]$to
  set slower [[ord::get_db] findMaster $slower_name]
  if {$slower eq "NULL"} { error "no master $slower_name for $name" }
  if {[llength [get_lib_cells -quiet */$slower_name]] != [dict size $corner_libs]} {
    error "$slower_name is missing from the libraries of a corner"
  }
  if {[$slower getWidth] != [$master getWidth] || [$slower getHeight] != [$master getHeight]} {
    error "$slower_name differs in size from $name"
  }
  foreach mterm [$master getMTerms] {
    set other [$slower findMTerm [$mterm getName]]
    if {$other eq "NULL" || [pin_shapes $other] ne [pin_shapes $mterm]} {
      error "$slower_name differs from $name in pin [$mterm getName]"
    }
  }
  dict set slower_masters $name $slower
  return $slower
}

proc swap_master {inst master} {
  if {![$inst swapMaster $master]} { error "[$inst getName] does not take [$master getName]" }
}

# timing and limits on the extracted wires of the repaired route
extract_routed $platform_dir/rcx_patterns.rules
report_scene_summary 12_leakage_recovery_before
report_leakage before
report_flavours before
set setup_before [worst_slack max]
set hold_before [worst_slack min]
set violations_before [violation_count]
set setup_floor [expr {min($setup_before, $leakage_setup_margin)}]
set port_cells [port_path_cells]
puts "cells on port paths, left as they are: [dict size $port_cells]"
puts [format "setup %.1f ps before, kept at %.1f ps or more" $setup_before $setup_floor]

# One pass of a step visits the candidates from the largest slack down, in batches that are timed together.
# Cells of equal slack are taken to share one worst path and split its room above the margin. A swapped cell
# whose slack falls under the margin goes back. Where a batch takes the worst slack under the floor, its cells
# on the paths under it go back, else those beside them, else the whole batch.
proc recover_leakage {from to} {
  global leakage_batch leakage_delay_growth leakage_setup_margin setup_floor swap_report
  set ranked {}
  foreach inst [swap_candidates $from] {
    lappend ranked [list $inst [cell_slack $inst]]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set swapped 0
  set undone 0
  for {set first 0} {$first < [llength $ranked]} {incr first $leakage_batch} {
    set chunk [lrange $ranked $first [expr {$first + $leakage_batch - 1}]]
    if {[lindex $chunk 0 1] < $leakage_setup_margin} break
    set batch [dict create]
    set room [dict create]
    foreach entry $chunk {
      set inst [lindex $entry 0]
      set slack [cell_slack $inst]
      set increase [expr {$leakage_delay_growth * [cell_delay $inst]}]
      if {![dict exists $room $slack]} { dict set room $slack [expr {$slack - $leakage_setup_margin}] }
      if {$increase <= [dict get $room $slack]} {
        dict set room $slack [expr {[dict get $room $slack] - $increase}]
        dict set batch $inst [$inst getMaster]
      }
    }
    dict for {inst master} $batch {
      swap_master $inst [slower_master $master $from $to]
    }
    while {1} {
      set late [dict filter $batch script {inst master} { expr {[cell_slack $inst] < $leakage_setup_margin} }]
      if {[worst_slack max] < $setup_floor} {
        if {![dict size $batch]} { error "setup slack under the floor with the batch taken back" }
        if {![dict size $late]} {
          set late [dict filter $batch script {inst master} { expr {[near_slack $inst] < $setup_floor} }]
        }
        if {![dict size $late]} { set late $batch }
      } elseif {![dict size $late]} {
        break
      }
      dict for {inst master} $late {
        swap_master $inst $master
        dict unset batch $inst
      }
      incr undone [dict size $late]
    }
    dict for {inst master} $batch {
      puts $swap_report "[$inst getName] [$master getName] [[$inst getMaster] getName]"
    }
    incr swapped [dict size $batch]
  }
  puts [format "%s to %s: %d candidates, %d swapped, %d taken back, setup %.1f ps" \
    $from $to [llength $ranked] $swapped $undone [worst_slack max]]
}

file mkdir $build_dir/reports
set swap_report [open $build_dir/reports/12_leakage_recovery_swaps.rpt w]
foreach step $leakage_steps {
  for {set pass 0} {$pass < $leakage_passes} {incr pass} {
    recover_leakage {*}$step
  }
  report_leakage "after [join $step { to }]"
}
close $swap_report

# timing, hold, slew and capacitance after the swap
# The wires are extracted again so that the checks do not rest on the incremental updates.
extract_routed $platform_dir/rcx_patterns.rules
report_scene_summary 12_leakage_recovery
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_flavours after
set setup_after [worst_slack max]
set hold_after [worst_slack min]
set violations_after [violation_count]
puts [format "setup %.1f to %.1f ps, hold %.1f to %.1f ps, slew and capacitance violations %d to %d" \
  $setup_before $setup_after $hold_before $hold_after $violations_before $violations_after]
if {$setup_after < $setup_floor} { error [format "setup slack %.3f ps is under %.3f ps" $setup_after $setup_floor] }
if {$hold_after < min($hold_before, 0.0)} { error [format "hold slack %.3f ps fails, from %.3f ps before" $hold_after $hold_before] }
if {$violations_after > $violations_before} { error "the swap adds slew or capacitance violations" }

# the wires stay as routed
check_route_violations $build_dir/reports/12_leakage_recovery_drc.rpt
if {[wiring_faults]} { error "the routed wiring has opens or dead ends" }

save_stage 12_leakage_recovery
