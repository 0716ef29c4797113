source flow/common.tcl

set work_dir $::env(CHECK_WORK)
set step [expr {[info exists ::env(CHECK_STEP)] ? $::env(CHECK_STEP) : "all"}]

# views under test; the first session may hand the others edited copies
set view_dir $::env(VIEWS_DIR)
set view_corners {slow typical fast}
set views [dict create lef $view_dir/$design.lef netlist $view_dir/$design.v power_netlist $view_dir/${design}_power.v]
foreach corner $view_corners {
  dict set views lib_$corner $view_dir/${design}_$corner.lib
  dict set views spef_$corner $view_dir/${design}_$corner.spef
}
foreach mode $modes { dict set views sdc_$mode $view_dir/${design}_$mode.sdc }
if {[info exists ::env(CHECK_VIEWS)]} { set views $::env(CHECK_VIEWS) }

# ports in the table, the corners compared with the timing of the routed netlist, and the optimism in ps that
# the Liberty may show against it
set shown_ports {s_leaf_tdata[0] s_axil_wdata[0] m_node_tdata[0] s_axil_rdata[0]}
set compared_corners {slow fast}
set optimism_limit 5.0
set corner_tags [dict create slow _SS_ typical _TT_ fast _FF_]

# The probe clock is stretched so that every path starts at time zero. Port figures do not depend on the period.
set probe_period 10000.0

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-16s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc corner_libs {corner} {
  global slow_libs macro_libs corner_tags
  concat [string map [list _SS_ [dict get $corner_tags $corner]] $slow_libs] $macro_libs
}

proc read_cell_views {corner} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib [corner_libs $corner] { read_liberty $lib }
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# the abstract is read before any design, so lengths are converted with the technology's units
proc lef_microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc box_text {box} {
  format "%.3f %.3f %.3f %.3f" [lef_microns [$box xMin]] [lef_microns [$box yMin]] [lef_microns [$box xMax]] [lef_microns [$box yMax]]
}

# the functional constraints of the view, with the lines that the probe replaces left out
proc read_probe_constraints {kept_pattern {dropped_pattern {^$}}} {
  global views work_dir step probe_period
  set lines {}
  foreach line [split [read [set channel [open [dict get $views sdc_func]]]] "\n"] {
    if {![regexp $kept_pattern $line] || [regexp $dropped_pattern $line]} continue
    regsub {^(create_clock -name clk -period )\S+} $line "\\1$probe_period" line
    lappend lines $line
  }
  close $channel
  set probe $work_dir/$step.sdc
  set channel [open $probe w]
  puts $channel [join $lines "\n"]
  close $channel
  read_sdc $probe
  set inputs [lsearch -all -inline -not [get_ports -quiet [all_inputs]] [get_ports clk]]
  set_input_delay 0 -clock clk $inputs
  set_output_delay 0 -clock clk [all_outputs]
}

# worst figure of each port, in ps: setup and hold of inputs, clock to output of outputs
proc write_port_figures {file} {
  global probe_period
  set channel [open $file w]
  set count 0
  foreach port [get_ports -quiet [all_inputs]] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    foreach {side figure} {max setup min hold} {
      set worst {}
      foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
        if {![$path_end is_check]} continue
        set delay [expr {fmod([ps [$path_end data_arrival_time]], $probe_period)}]
        set clock [ps [$path_end target_clk_delay]]
        set margin [ps [$path_end margin]]
        set value [expr {$side eq "max" ? $delay - $clock + $margin : $clock + $margin - $delay}]
        if {$worst eq "" || $value > $worst} { set worst $value }
      }
      if {$worst ne ""} {
        puts $channel [list $name $figure $worst]
        incr count
      }
    }
  }
  foreach port [get_ports -quiet [all_outputs]] {
    set name [get_full_name $port]
    foreach {side figure} {max output_max min output_min} {
      set worst {}
      foreach path_end [find_timing_paths -to $port -path_delay $side -group_path_count 1] {
        set value [expr {fmod([ps [$path_end data_arrival_time]], $probe_period)}]
        if {$worst eq "" || [expr {$side eq "max" ? $value > $worst : $value < $worst}]} { set worst $value }
      }
      if {$worst ne ""} {
        puts $channel [list $name $figure $worst]
        incr count
      }
    }
  }
  close $channel
  return $count
}

switch -glob $step {
  all {
    # every session at once, each in its own process, since a design is linked once a session
    # The pipes are opened for writing because the sessions' output goes to their logs, and close waits for each.
    file mkdir $work_dir
    if {[info exists ::env(CHECK_MUTATION)]} { source $::env(CHECK_MUTATION) }
    set ::env(CHECK_VIEWS) $views
    set sessions [concat {readback power} [concat {*}[lmap corner $compared_corners { list layout_$corner model_$corner }]]]
    foreach session $sessions {
      set ::env(CHECK_STEP) $session
      file delete $work_dir/$session.figures
      set channels($session) [open "|[concat $::env(CHECK_COMMAND) [list [info script] >& $work_dir/$session.log]]" w]
    }
    foreach session $sessions {
      set stopped [catch { close $channels($session) }]
      set channel [open $work_dir/$session.log]
      set verdicts [regexp -all -inline -line {^(?:ok|FAIL) .*$} [read $channel]]
      close $channel
      foreach line $verdicts {
        puts $line
        if {[string match FAIL* $line]} { incr failures }
      }
      if {$stopped && ![llength [lsearch -all $verdicts FAIL*]]} {
        verdict $session 0 "session stopped, see $work_dir/$session.log"
      }
    }

    # Liberty against the routed netlist, port by port
    # A larger setup, hold or latest output figure in the Liberty is pessimistic, and so is a smaller earliest
    # output. Pessimism only costs the top margin, while optimism beyond the limit hides misses there.
    set rows {}
    foreach corner $compared_corners {
      foreach side {layout model} {
        set figures($side) {}
        if {![file exists $work_dir/${side}_$corner.figures]} continue
        set channel [open $work_dir/${side}_$corner.figures]
        foreach line [split [string trim [read $channel]] "\n"] {
          lassign $line port figure value
          dict set figures($side) [list $port $figure] $value
        }
        close $channel
      }
      set missing {}
      set largest {}
      set counts {}
      set optimism {0 -}
      foreach key [lsort -unique [concat [dict keys $figures(layout)] [dict keys $figures(model)]]] {
        lassign $key port figure
        if {![dict exists $figures(layout) $key] || ![dict exists $figures(model) $key]} {
          lappend missing "$port $figure"
          continue
        }
        set liberty [dict get $figures(model) $key]
        set routed [dict get $figures(layout) $key]
        set difference [expr {$liberty - $routed}]
        set row [format "%-18s %-5s %-10s %8.1f %8.1f %7.1f" $port $corner $figure $liberty $routed $difference]
        dict incr counts $figure
        if {![dict exists $largest $figure] || abs($difference) > abs([lindex [dict get $largest $figure] 0])} {
          dict set largest $figure [list $difference $row]
        }
        set optimistic [expr {$figure eq "output_min" ? $difference : -$difference}]
        if {$optimistic > [lindex $optimism 0]} { set optimism [list $optimistic "$port $figure"] }
        if {$port in $shown_ports} { lappend rows $row }
      }
      dict for {figure worst} $largest {
        lappend rows "[lindex $worst 1]  largest of [dict get $counts $figure]"
      }
      verdict arcs_$corner [expr {[dict size $figures(layout)] && ![llength $missing] && [lindex $optimism 0] <= $optimism_limit}] \
        [format "%d figures in both, optimistic by at most %.1f ps (%s)%s" [tcl::mathop::+ 0 {*}[dict values $counts]] {*}$optimism \
          [expr {[llength $missing] ? ", in one only: [lrange $missing 0 5]" : ""}]]
    }
    puts ""
    puts [format "%-18s %-5s %-10s %8s %8s %7s" port corner figure Liberty routed diff]
    foreach row $rows { puts $row }
    puts ""
    puts "views check: [expr {$failures ? "$failures failed" : "passed"}]"
  }

  readback {
    read_cell_views slow
    set tech [ord::get_db_tech]

    # abstract
    set master NULL
    if {[catch { read_lef [dict get $views lef] } message]} {
      verdict lef_read 0 $message
    } else {
      set master [[ord::get_db] findMaster $design]
      verdict lef_read [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] \
        [expr {$master eq "NULL" ? "no macro $design" : "class [$master getType], [lef_microns [$master getWidth]] x [lef_microns [$master getHeight]] um"}]
    }
    if {$master ne "NULL"} {
      set top_number [[$tech findLayer M7] getNumber]
      set width [$master getWidth]
      set height [$master getHeight]
      set above {}
      set pin_faults {}
      set signal_pins {}
      set supply_layers {}
      foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set type [$mterm getSigType]
        set shapes 0
        set on_edge 0
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            incr shapes
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
              lappend pin_faults "$name has a via shape"
              continue
            }
            if {[$layer getNumber] > $top_number} { lappend above "pin $name on [$layer getName]" }
            if {$type in {POWER GROUND}} {
              dict incr supply_layers "$name [$layer getName]"
              continue
            }
            set level [$layer getRoutingLevel]
            if {$level < 1 || $level > 7} { lappend pin_faults "$name on [$layer getName]" }
            if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} { set on_edge 1 }
          }
        }
        if {$type ni {POWER GROUND}} {
          lappend signal_pins $name
          if {!$shapes} { lappend pin_faults "$name has no shape" }
          if {$shapes && !$on_edge} { lappend pin_faults "$name off the edge" }
        }
      }
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getNumber] > $top_number} { lappend above "obstruction on [$layer getName] at [box_text $box]" }
      }
      verdict lef_pins [expr {[llength $signal_pins] && ![llength $pin_faults]}] \
        "[llength $signal_pins] signal pins on M1 to M7 at the edge[expr {[llength $pin_faults] ? ", faults: [lrange $pin_faults 0 5]" : ""}]"
      set supplies {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { lappend supplies [$mterm getName]:[$mterm getSigType] }
      }
      verdict lef_power [expr {[lsort $supplies] eq {VDD:POWER VSS:GROUND} && [lsort [dict keys $supply_layers]] eq {{VDD M7} {VSS M7}}}] \
        "supplies [lsort $supplies], shapes by layer: $supply_layers"
      verdict lef_layers [expr {![llength $above]}] \
        [expr {[llength $above] ? "shapes above M7: [lrange $above 0 3]" : "M8 and M9 free"}]
    }

    # netlist
    set ports {}
    if {[catch { read_verilog [dict get $views netlist]; link_design $design } message]} {
      verdict netlist 0 $message
    } else {
      set block [ord::get_db_block]
      set instances [llength [$block getInsts]]
      set macros [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] isBlock }] 1]]
      set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
      set count [open $work_dir/netlist.count w]
      puts $count $instances
      close $count
      set mismatch {}
      if {$master ne "NULL"} {
        foreach name $ports { if {$name ni $signal_pins} { lappend mismatch "port $name" } }
        foreach name $signal_pins { if {$name ni $ports} { lappend mismatch "pin $name" } }
      }
      verdict netlist [expr {$instances && $macros == 7 && ![llength $mismatch]}] \
        "$instances instances, $macros macros, [llength $ports] ports[expr {[llength $mismatch] ? ", unlike the abstract: [lrange $mismatch 0 5]" : " as in the abstract"}]"
    }

    # timing models
    foreach corner $view_corners {
      set library ${design}_$corner
      if {[catch { read_liberty [dict get $views lib_$corner] } message]} {
        verdict liberty_$corner 0 $message
        continue
      }
      set cell [get_lib_cells -quiet $library/$design]
      set pins {}
      foreach pin [get_lib_pins -quiet $library/$design/*] {
        if {![$pin is_bus]} { lappend pins [get_name $pin] }
      }
      set mismatch {}
      foreach name $pins { if {$name ni $ports} { lappend mismatch $name } }
      verdict liberty_$corner [expr {[llength $cell] && [llength $pins] == [llength $ports] && ![llength $mismatch]}] \
        "cell $library/$design, [llength $pins] pins[expr {[llength $mismatch] ? ", not in the netlist: [lrange $mismatch 0 5]" : ""}]"
    }

    # parasitics
    foreach corner $view_corners {
      if {[catch { read_spef [dict get $views spef_$corner] } message]} {
        verdict spef_$corner 0 $message
        continue
      }
      # a driver without a load has no wire, so it counts only where its net reaches another pin
      sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
      set unannotated 0
      set loaded {}
      foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
        incr unannotated
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
          lappend loaded $name
        }
      }
      verdict spef_$corner [expr {[regexp {Found 0 partially} $text] && ![llength $loaded]}] \
        "[llength [get_nets -quiet *]] nets, $unannotated drivers without parasitics[expr {[llength $loaded] ? ", [llength $loaded] of them loaded: [lrange $loaded 0 5]" : ", none of them loaded"}]"
    }

    # constraints of each mode, where a query that matches nothing stops the reading
    foreach mode $modes {
      if {[catch { read_constraints [dict get $views sdc_$mode] $mode } message]} {
        verdict sdc_$mode 0 $message
        continue
      }
      set_mode $mode
      verdict sdc_$mode [expr {[llength [all_clocks]] > 0}] "clocks [lmap clock [all_clocks] { get_name $clock }]"
    }
  }

  power {
    read_cell_views slow
    if {[catch { read_verilog [dict get $views power_netlist]; link_design $design } message]} {
      verdict power_netlist 0 $message
    } else {
      # the SRAM views have no supply pins in their Liberty, so the link drops the macros' supply connections
      set block [ord::get_db_block]
      set unconnected 0
      set macros 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          incr macros
          continue
        }
        foreach iterm [$inst getITerms] {
          set type [[$iterm getMTerm] getSigType]
          if {$type ni {POWER GROUND}} continue
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} { incr unconnected }
        }
      }
      set instances [llength [$block getInsts]]
      set expected [expr {[file exists $work_dir/netlist.count] ? [string trim [read [set count [open $work_dir/netlist.count]]]] : "?"}]
      verdict power_netlist [expr {$instances == $expected && !$unconnected}] \
        "$instances instances ($expected without supplies), $unconnected cell supply pins off VDD and VSS, $macros macros not judged"
    }
  }

  layout_* {
    # the routed netlist with its parasitics, under the functional constraints less the port delays
    set corner [string range $step 7 end]
    read_cell_views $corner
    read_verilog [dict get $views netlist]
    link_design $design
    read_spef [dict get $views spef_$corner]
    if {[catch { read_probe_constraints {.} {^(set_input_delay|set_output_delay|set_clock_uncertainty) } } message]} {
      verdict $step 0 "functional constraints: $message"
    } else {
      verdict $step 1 "[write_port_figures $work_dir/$step.figures] port figures of the routed netlist"
    }
  }

  model_* {
    # one instance of the timing model, with the clock, case analysis, drivers, loads and derates of the
    # functional constraints, as the top will time it
    set corner [string range $step 6 end]
    read_lef $tech_lef
    read_lef [dict get $views lef]
    foreach lib [corner_libs $corner] { read_liberty $lib }
    read_liberty [dict get $views lib_$corner]
    # ports as the netlist declares them
    set names {}
    set declarations {}
    set channel [open [dict get $views netlist]]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
        lappend names $name
        lappend declarations "  $direction $range $name;"
      } elseif {[regexp {^\s*wire\s} $line]} {
        break
      }
    }
    close $channel
    set wrapper $work_dir/$step.v
    set channel [open $wrapper w]
    puts $channel "module ${design}_probe ([join $names {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  $design u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${design}_probe
    set kept {^(create_clock -name clk |set_propagated_clock \[get_clocks \{clk\}\]|set_case_analysis |set_load |set_driving_cell |set_timing_derate -(early|late) \S+$)}
    if {[catch { read_probe_constraints $kept } message]} {
      verdict $step 0 "functional constraints: $message"
    } else {
      verdict $step 1 "[write_port_figures $work_dir/$step.figures] port figures of the timing model"
    }
  }
}

exit [expr {$failures ? 1 : 0}]
