source flow/common.tcl
source scripts/spare_trace.tcl

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {$ok} { incr passed } else { incr failed }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

if {!$spares} {
  verdict level 0 "level $level has no spares in the settings"
  finish
}
set database $::env(SPARE_DB)
if {![file exists $database]} {
  verdict input 0 "missing $database"
  finish
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CHECK_MUTATION)] && $::env(CHECK_MUTATION) ne "" && [catch { source $::env(CHECK_MUTATION) } message]} {
  verdict case 0 "$::env(CHECK_MUTATION): $message"
  finish
}

# the mix: type -> {cell count}
set mix [dict create]
foreach {type cell count} $spare_mix { dict set mix $type [list ${cell}_ASAP7_75t_L $count] }

# every cluster holds the mix in LVT, and every spare is named after its cluster and type
set spares [spare_cells]
set clusters [dict create]
set misnamed {}
set wrong_cell {}
foreach entry $spares {
  lassign $entry inst cluster type
  if {$cluster eq "" || ![dict exists $mix $type]} {
    lappend misnamed [$inst getName]
    continue
  }
  dict lappend clusters $cluster [list $inst $type]
  if {[[$inst getMaster] getName] ne [lindex [dict get $mix $type] 0]} { lappend wrong_cell "[$inst getName] [[$inst getMaster] getName]" }
}
set incomplete {}
dict for {cluster members} $clusters {
  set counts [dict create]
  foreach member $members { dict incr counts [lindex $member 1] }
  dict for {type entry} $mix {
    set have [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
    if {$have != [lindex $entry 1]} { lappend incomplete "cluster $cluster: $have $type" }
  }
}
verdict clusters [expr {[dict size $clusters] > 0 && ![llength $misnamed]}] \
  "[dict size $clusters] clusters, [llength $spares] spare cells[expr {[llength $misnamed] ? ", not named by cluster and type: [lrange $misnamed 0 4]" : ""}]"
verdict mix [expr {[dict size $clusters] > 0 && ![llength $incomplete] && ![llength $wrong_cell]}] \
  [expr {[llength $incomplete] || [llength $wrong_cell] ? "[llength $incomplete] short: [lrange $incomplete 0 4]; [llength $wrong_cell] other cells: [lrange $wrong_cell 0 4]" : "every cluster holds [join [lmap {type cell count} $spare_mix { string cat $count " " $type }] {, }]"}]

# coverage: every site of every row within reach of each type, by the union of the x intervals that each spare
# of the type covers along the row's centre line
set positions [dict create]
foreach entry $spares {
  lassign $entry inst cluster type
  if {$type ne "" && $type ne "tie"} { dict lappend positions $type [inst_centre $inst] }
}
set rows_by_y [dict create]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [format %.4f [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]]
  dict lappend rows_by_y $y [list [expr {[microns [$box xMin]] + $site_width / 2}] [expr {[microns [$box xMax]] - $site_width / 2}]]
}
set total_sites 0
dict for {y segments} $rows_by_y {
  foreach segment $segments { incr total_sites [expr {round(([lindex $segment 1] - [lindex $segment 0]) / $site_width) + 1}] }
}
foreach {type cell count} $spare_mix {
  if {$type eq "tie"} continue
  set points [expr {[dict exists $positions $type] ? [dict get $positions $type] : {}}]
  set uncovered 0
  set first {}
  dict for {y segments} $rows_by_y {
    set intervals {}
    foreach point $points {
      lassign $point px py
      set half [expr {$spare_reach - abs($py - $y)}]
      if {$half >= 0} { lappend intervals [list [expr {$px - $half}] [expr {$px + $half}]] }
    }
    set intervals [lsort -real -index 0 $intervals]
    foreach segment $segments {
      lassign $segment x0 x1
      # walk the site centres of the segment against the sorted intervals
      set x $x0
      foreach interval $intervals {
        lassign $interval a b
        if {$b < $x} continue
        if {$a > $x + 1e-6} {
          set gap_end [expr {min($a, $x1 + $site_width)}]
          set missed [expr {int(ceil(($gap_end - $x) / $site_width - 1e-6))}]
          if {$missed > 0} {
            incr uncovered $missed
            if {$first eq ""} { set first [format "%.2f %.2f" $x $y] }
          }
        }
        set x [expr {max($x, $x0 + ceil(($b - $x0) / $site_width + 1e-9) * $site_width)}]
        if {$x > $x1 + 1e-6} break
      }
      if {$x <= $x1 + 1e-6} {
        incr uncovered [expr {round(($x1 - $x) / $site_width) + 1}]
        if {$first eq ""} { set first [format "%.2f %.2f" $x $y] }
      }
    }
  }
  verdict coverage_$type [expr {[llength $points] > 0 && $uncovered == 0}] \
    [expr {$uncovered ? "$uncovered of $total_sites sites farther than $spare_reach um from every $type spare, the first at $first" : "all $total_sites sites within $spare_reach um of one of [llength $points]"}]
}

# ties and open outputs of the gates, and dont_touch on gates and ties
set untied {}
set used_outputs {}
set touchable {}
set tie_fanout 0
foreach entry $spares {
  lassign $entry inst cluster type
  if {$type eq "" || $type eq "flop"} continue
  if {![$inst isDoNotTouch]} { lappend touchable [$inst getName] }
  if {$type eq "tie"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [[$driver getInst] getName] ne "spare_c${cluster}_tie_0"} { lappend untied "[$inst getName]/[[$iterm getMTerm] getName]" }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend used_outputs "[$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
    }
  }
}
verdict gate_inputs_tied [expr {![llength $untied]}] \
  [expr {[llength $untied] ? "[llength $untied] inputs not on their cluster's tie-low cell: [lrange $untied 0 4]" : "every input on its cluster's tie-low cell"}]
verdict gate_outputs_open [expr {![llength $used_outputs]}] \
  [expr {[llength $used_outputs] ? "[llength $used_outputs] outputs on a net: [lrange $used_outputs 0 4]" : "no spare gate output has a net"}]
verdict dont_touch [expr {![llength $touchable]}] \
  [expr {[llength $touchable] ? "[llength $touchable] gates or ties without dont_touch: [lrange $touchable 0 4]" : "every spare gate and tie cell"}]

# flops: D tied low, clock from the ungated tree, SE on scan_en, on a chain
set flops [lmap entry $spares { expr {[lindex $entry 2] eq "flop" ? $entry : [continue]} }]
set lite_source "pin $spare_lite_clock_pin"
set bad_d {}
set bad_clock {}
set clock_counts [dict create clk 0 clk_lite 0]
set bad_enable {}
foreach entry $flops {
  lassign $entry inst cluster type
  set net [[$inst findITerm D] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[$driver getInst] getName] ne "spare_c${cluster}_tie_0"} { lappend bad_d [$inst getName] }
  set source [net_source [[$inst findITerm CLK] getNet]]
  if {$source eq "port clk"} {
    dict incr clock_counts clk
  } elseif {$source eq $lite_source} {
    dict incr clock_counts clk_lite
  } else {
    lappend bad_clock "[$inst getName] from $source"
  }
  if {[net_source [[$inst findITerm SE] getNet]] ne "port scan_en"} { lappend bad_enable [$inst getName] }
}
verdict flop_data_tied [expr {[llength $flops] > 0 && ![llength $bad_d]}] \
  [expr {[llength $bad_d] ? "[llength $bad_d] flops without D on their tie-low cell: [lrange $bad_d 0 4]" : "[llength $flops] flops"}]
set lite_needed [expr {$spare_lite_clusters * [lindex [dict get $mix flop] 1]}]
verdict flop_clock [expr {[llength $flops] > 0 && ![llength $bad_clock] && [dict get $clock_counts clk_lite] >= $lite_needed}] \
  [expr {[llength $bad_clock] ? "[llength $bad_clock] flops off the ungated trees: [lrange $bad_clock 0 2]" : "[dict get $clock_counts clk] on clk, [dict get $clock_counts clk_lite] on clk_lite (at least $lite_needed), through buffers alone"}]
verdict flop_scan_enable [expr {[llength $flops] > 0 && ![llength $bad_enable]}] \
  [expr {[llength $bad_enable] ? "[llength $bad_enable] flops with SE not from scan_en: [lrange $bad_enable 0 4]" : "SE from scan_en on every flop"}]

lassign [trace_chains] on_chain faults lengths
set off_chain [lmap entry $flops { expr {[dict exists $on_chain [[lindex $entry 0] getName]] ? [continue] : [[lindex $entry 0] getName]} }]
set spares_per_chain [dict create]
set lengths_by_chain [dict create]
set chain 0
foreach length $lengths { dict set lengths_by_chain $chain $length; incr chain }
foreach entry $flops {
  set name [[lindex $entry 0] getName]
  if {[dict exists $on_chain $name]} { dict incr spares_per_chain [lindex [dict get $on_chain $name] 0] }
}
verdict flop_chains [expr {[llength $lengths] > 0 && ![llength $faults] && ![llength $off_chain]}] \
  [expr {[llength $faults] || [llength $off_chain] ? "[join [lrange $faults 0 2] {; }] [llength $off_chain] spare flops off the chains: [lrange $off_chain 0 4]" : "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, spares on each [join [lmap chain [lsort -integer [dict keys $lengths_by_chain]] { expr {[dict exists $spares_per_chain $chain] ? [dict get $spares_per_chain $chain] : 0} }] /]"}]

# placed in rows, away from the macros and their halos
set misplaced {}
set macros [lmap macro [$block getInsts] { expr {[[$macro getMaster] isBlock] ? [list [$macro getName] {*}[instance_box $macro]] : [continue]} }]
foreach entry $spares {
  set inst [lindex $entry 0]
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} { lappend misplaced "[$inst getName] [$inst getPlacementStatus]"; continue }
  lassign [instance_box $inst] x0 y0 x1 y1
  foreach macro $macros {
    lassign $macro macro_name a0 b0 a1 b1
    if {$x0 < $a1 + $macro_halo && $a0 - $macro_halo < $x1 && $y0 < $b1 + $macro_halo && $b0 - $macro_halo < $y1} {
      lappend misplaced "[$inst getName] in the halo of $macro_name"
    }
  }
}
verdict placement [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] spares: [lrange $misplaced 0 4]" : "every spare placed in the rows, none in a macro or its halo"}]

finish
