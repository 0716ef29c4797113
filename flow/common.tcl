source flow/settings.tcl

# steps that the layout tool does in its own way
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

proc read_views {} {
  global tech_lef cell_lefs macro_lefs slow_libs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
}

proc open_stage {stage} {
  global build_dir thread_count platform_dir dont_use_cells signal_layers clock_layers mode_constraints
  set_thread_count $thread_count
  read_views
  read_db $build_dir/$stage.odb
  read_constraints [dict get $mode_constraints func]
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  pad_cells
}

proc pad_cells {} {
  global padded_cells cell_padding
  set_placement_padding -masters $padded_cells -left $cell_padding -right $cell_padding
}

# both modes at the slow and the fast corner, for the stages from the clock tree on
proc open_scenes {stage} {
  global build_dir thread_count platform_dir dont_use_cells signal_layers clock_layers clock_wire_layer
  global tech_lef cell_lefs macro_lefs macro_libs corner_libs modes
  set_thread_count $thread_count
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib [concat {*}[dict values $corner_libs] $macro_libs] { read_liberty $lib }
  read_db $build_dir/$stage.odb
  read_modes
  dict for {corner libs} $corner_libs {
    foreach mode $modes { define_scene ${mode}_$corner -mode $mode -liberty [concat $libs $macro_libs] }
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use_cells
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  pad_cells
}

proc read_modes {} {
  global modes mode_constraints
  foreach mode $modes { read_constraints [dict get $mode_constraints $mode] $mode }
}

# a query in the constraints that matches nothing stops the flow
proc read_constraints {sdc {mode ""}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::strict_$query
    proc ::$query {args} [format {
      set found [::strict_%1$s {*}$args]
      if {![llength $found]} { error "constraint matches nothing: %1$s $args" }
      return $found
    } $query]
  }
  set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
  set failed [catch { read_sdc {*}$options $sdc } message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} { error $message }
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# the one macro instance whose name matches the pattern
proc macro_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "expected one macro matching $pattern, found [llength $found]" }
  return [lindex $found 0]
}

# the one instance whose name matches the pattern
proc instance_named {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] $pattern]
  if {[llength $found] != 1} { error "expected one instance matching $pattern, found [llength $found]" }
  [ord::get_db_block] findInst [lindex $found 0]
}

# box {x0 y0 x1 y1} in microns
proc instance_box {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc die_box {} {
  set box [[ord::get_db_block] getDieArea]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# the banded datapath between the macro columns, below the constants memory and above any state bank in it
proc slice_region {} {
  global macro_halo
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set x0 $core_x0
  set x1 $core_x1
  set y0 $core_y0
  set y1 [lindex [instance_box [macro_instance *u_const_memory*]] 1]
  foreach inst [list [macro_instance *u_level_buffer_low0*] [macro_instance *u_level_buffer_high0*]] {
    set x0 [expr {max($x0, [lindex [instance_box $inst] 2])}]
  }
  foreach inst [list [macro_instance *u_level_buffer_low1*] [macro_instance *u_level_buffer_high1*]] {
    set x1 [expr {min($x1, [lindex [instance_box $inst] 0])}]
  }
  foreach name {*u_state_bank0* *u_state_bank1*} {
    lassign [instance_box [macro_instance $name]] bank_x0 bank_y0 bank_x1 bank_y1
    if {$bank_x0 >= $x0 - 0.01 && $bank_x1 <= $x1 + 0.01} { set y0 [expr {max($y0, $bank_y1)}] }
  }
  if {$y0 > $core_y0} { set y0 [expr {$y0 + $macro_halo}] }
  list [expr {$x0 + $macro_halo}] $y0 [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}]
}

# box of bit band b: ten rows from the bottom of the region, or fewer where the region is lower
proc band_box {bit} {
  global slice_bits band_rows
  lassign [slice_region] x0 y0 x1 y1
  set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  lassign [core_box] core_x0 core_y0
  set y0 [expr {$core_y0 + ceil(($y0 - $core_y0) / $row_height - 1e-6) * $row_height}]
  set rows [expr {min($band_rows, int(($y1 - $y0) / $row_height / $slice_bits))}]
  set height [expr {$rows * $row_height}]
  list $x0 [expr {$y0 + $bit * $height}] $x1 [expr {$y0 + ($bit + 1) * $height}]
}

proc report_timing_summary {stage} {
  global build_dir
  file mkdir $build_dir/reports
  set report $build_dir/reports/$stage.rpt
  report_worst_slack -max -digits 1 > $report
  report_tns -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
  report_design_area >> $report
  foreach side {max min} {
    report_worst_slack -$side -digits 1
    report_tns -$side -digits 1
  }
}

# worst and total slack of each scene, then the worst paths
proc report_scene_summary {stage} {
  global build_dir
  file mkdir $build_dir/reports
  set report $build_dir/reports/$stage.rpt
  set channel [open $report w]
  foreach scene [sta::scenes] {
    foreach side {max min} {
      set line [format "%-11s %s  wns %8.1f  tns %10.1f" [$scene name] $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      puts $line
      puts $channel $line
    }
  }
  close $channel
  report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
  report_clock_latency -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
}
