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

# the final map of a change that used spares: one row a used spare, hold buffers included
set eco [expr {[info exists ::env(ECO_MAP)] && $::env(ECO_MAP) ne ""}]
set eco_rows {}
if {$eco} {
  if {[catch { open $::env(ECO_MAP) } channel]} {
    verdict used_spares 0 "cannot read $::env(ECO_MAP)"
    finish
  }
  set fields {spare type cell x_um y_um patch_cell pins}
  set header {}
  set unparsed {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set values [split $line ,]
    if {![llength $header]} {
      set header $values
      if {$header ne $fields} { lappend unparsed "line $number is not the header [join $fields ,]" }
      continue
    }
    if {[llength $values] != [llength $fields]} {
      lappend unparsed "line $number has [llength $values] fields"
      continue
    }
    set row [dict create]
    foreach key $fields value $values { dict set row $key $value }
    lappend eco_rows $row
  }
  close $channel
  if {[llength $unparsed] || ![llength $eco_rows]} {
    verdict used_spares 0 "$::env(ECO_MAP): [llength $eco_rows] rows[expr {[llength $unparsed] ? ", unparsed: [lrange $unparsed 0 2]" : ""}]"
    finish
  }
}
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

# used spares: each row's spare once, with the cell and place that the map gives
set used [dict create]
if {$eco} {
  set spare_names [dict create]
  foreach entry $spares { dict set spare_names [[lindex $entry 0] getName] [lindex $entry 2] }
  set differences {}
  foreach row $eco_rows {
    set name [dict get $row spare]
    set inst [$block findInst $name]
    if {[dict exists $used $name]} {
      lappend differences "$name named twice"
    } elseif {$inst eq "NULL" || ![dict exists $spare_names $name]} {
      lappend differences "$name [expr {$inst eq "NULL" ? "missing" : "no spare"}]"
    } else {
      lassign [inst_centre $inst] x y
      set found [list [[$inst getMaster] getName] [format %.3f $x] [format %.3f $y]]
      set mapped [list [dict get $row cell] [dict get $row x_um] [dict get $row y_um]]
      if {$found ne $mapped} { lappend differences "$name is $found, the map gives $mapped" }
    }
    dict set used $name $row
  }
  verdict used_spares [expr {![llength $differences]}] \
    [expr {[llength $differences] ? "[llength $differences] of [llength $eco_rows] map rows: [lrange $differences 0 2]" : "[llength $eco_rows] map rows, each spare in the database once with its cell and place"}]
}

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

# sites of the rows farther than the reach from every point, and the first of them
proc uncovered_sites {points} {
  global rows_by_y site_width spare_reach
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
  list $uncovered $first
}

foreach {type cell count} $spare_mix {
  if {$type eq "tie"} continue
  set points [expr {[dict exists $positions $type] ? [dict get $positions $type] : {}}]
  lassign [uncovered_sites $points] uncovered first
  verdict coverage_$type [expr {[llength $points] > 0 && $uncovered == 0}] \
    [expr {$uncovered ? "$uncovered of $total_sites sites farther than $spare_reach um from every $type spare, the first at $first" : "all $total_sites sites within $spare_reach um of one of [llength $points]"}]
}

# the site farthest from every point, with its distance: along a row's centre line the distance to the nearest
# point is, between two neighbouring points in x, the lesser of a rising and a falling line
proc farthest_site {points} {
  global rows_by_y site_width
  set points [lsort -real -index 0 $points]
  set count [llength $points]
  set far 1e30
  set best [list -1 {} {}]
  dict for {y segments} $rows_by_y {
    # least distance less x over the points up to k, and plus x over the points from k on
    set left {}
    set least $far
    foreach point $points {
      lassign $point px py
      set least [expr {min($least, abs($py - $y) - $px)}]
      lappend left $least
    }
    set right [lrepeat $count $far]
    set least $far
    for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
      lassign [lindex $points $k] px py
      set least [expr {min($least, abs($py - $y) + $px)}]
      lset right $k $least
    }
    foreach segment $segments {
      lassign $segment x0 x1
      for {set k 0} {$k <= $count} {incr k} {
        set lo [expr {$k == 0 ? $x0 : max($x0, [lindex $points $k-1 0])}]
        set hi [expr {$k == $count ? $x1 : min($x1, [lindex $points $k 0])}]
        if {$lo > $hi} continue
        set first_site [expr {$x0 + ceil(($lo - $x0) / $site_width - 1e-9) * $site_width}]
        set last_site [expr {$x0 + floor(($hi - $x0) / $site_width + 1e-9) * $site_width}]
        if {$first_site > $last_site + 1e-9} continue
        set a [expr {$k == 0 ? $far : [lindex $left $k-1]}]
        set b [expr {$k == $count ? $far : [lindex $right $k]}]
        set crossing [expr {min(max(($b - $a) / 2.0, $lo), $hi)}]
        set below [expr {$x0 + floor(($crossing - $x0) / $site_width + 1e-9) * $site_width}]
        foreach x [list [expr {max($below, $first_site)}] [expr {min($below + $site_width, $last_site)}]] {
          set distance [expr {min($x + $a, $b - $x)}]
          if {$distance > [lindex $best 0]} { set best [list $distance $x $y] }
        }
      }
    }
  }
  return $best
}

# Reach of the free spares is reported, not judged, because the 20 um rule holds for release 2.3's base, whose
# places the used spares keep.
if {$eco} {
  set free_positions [dict create]
  foreach entry $spares {
    lassign $entry inst cluster type
    if {$type ne "" && $type ne "tie" && ![dict exists $used [$inst getName]]} { dict lappend free_positions $type [inst_centre $inst] }
  }
  foreach {type cell count} $spare_mix {
    if {$type eq "tie"} continue
    set all [expr {[dict exists $positions $type] ? [llength [dict get $positions $type]] : 0}]
    set points [expr {[dict exists $free_positions $type] ? [dict get $free_positions $type] : {}}]
    if {![llength $points]} {
      puts [format "%-4s %-24s %s" info reach_$type "no free $type spare of $all"]
      continue
    }
    lassign [uncovered_sites $points] uncovered first
    lassign [farthest_site $points] distance x y
    puts [format "%-4s %-24s %s" info reach_$type "[llength $points] of $all $type spares free, $uncovered of $total_sites sites farther than $spare_reach um from a free one, the farthest [format %.2f $distance] um at [format "%.2f %.2f" $x $y]; reported only, since the $spare_reach um rule is one of release 2.3's base"]
  }
}

# why an input of a used spare carries no logic signal: no net, no driver or a tie cell; empty when it does
proc undriven {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "no net" }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return "" } }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "[$net getName] has no driver" }
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]} { return "[$net getName] from [[$driver getInst] getName]" }
  return ""
}

# ties and open outputs of the free gates, inputs and loads of the used ones, and dont_touch on gates and ties
set untied {}
set used_outputs {}
set touchable {}
set tie_fanout 0
set free_gates 0
set used_gates 0
set bad_inputs {}
set unloaded {}
foreach entry $spares {
  lassign $entry inst cluster type
  if {$type eq "" || $type eq "flop"} continue
  if {![$inst isDoNotTouch]} { lappend touchable [$inst getName] }
  if {$type eq "tie"} continue
  if {[dict exists $used [$inst getName]]} {
    incr used_gates
    foreach iterm [$inst getITerms] {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        set reason [undriven $iterm]
        if {$reason ne ""} { lappend bad_inputs "$pin $reason" }
      } elseif {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        set loads 0
        if {$net ne "NULL"} {
          foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
          foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { incr loads } }
        }
        if {!$loads} { lappend unloaded "$pin [expr {$net eq "NULL" ? "without a net" : "on [$net getName]"}]" }
      }
    }
    continue
  }
  incr free_gates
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
set free_detail [expr {$eco ? " of the $free_gates free gates" : ""}]
verdict gate_inputs_tied [expr {![llength $untied]}] \
  [expr {[llength $untied] ? "[llength $untied] inputs not on their cluster's tie-low cell: [lrange $untied 0 4]" : "every input$free_detail on its cluster's tie-low cell"}]
verdict gate_outputs_open [expr {![llength $used_outputs]}] \
  [expr {[llength $used_outputs] ? "[llength $used_outputs] outputs on a net: [lrange $used_outputs 0 4]" : "no [expr {$eco ? "free " : ""}]spare gate output has a net"}]
if {$eco} {
  verdict used_gate_inputs [expr {$used_gates > 0 && ![llength $bad_inputs]}] \
    [expr {[llength $bad_inputs] ? "[llength $bad_inputs] inputs of used gates without a logic driver: [lrange $bad_inputs 0 4]" : "every input of the $used_gates used gates driven by logic, none by a tie cell"}]
  verdict used_gate_outputs [expr {$used_gates > 0 && ![llength $unloaded]}] \
    [expr {[llength $unloaded] ? "[llength $unloaded] outputs of used gates without a load: [lrange $unloaded 0 4]" : "every output of the $used_gates used gates on a net with a load"}]
}
verdict dont_touch [expr {![llength $touchable]}] \
  [expr {[llength $touchable] ? "[llength $touchable] gates or ties without dont_touch: [lrange $touchable 0 4]" : "every spare gate and tie cell"}]

# flops: D tied low, clock from the ungated tree, SE on scan_en, on a chain
set flops [lmap entry $spares { expr {[lindex $entry 2] eq "flop" ? $entry : [continue]} }]
set lite_source "pin $spare_lite_clock_pin"
set bad_d {}
set bad_clock {}
set clock_counts [dict create clk 0 clk_lite 0]
set bad_enable {}
set free_flops 0
set used_flops 0
set bad_used_d {}
foreach entry $flops {
  lassign $entry inst cluster type
  if {[dict exists $used [$inst getName]]} {
    incr used_flops
    set reason [undriven [$inst findITerm D]]
    if {$reason ne ""} { lappend bad_used_d "[$inst getName] $reason" }
  } else {
    incr free_flops
    set net [[$inst findITerm D] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [[$driver getInst] getName] ne "spare_c${cluster}_tie_0"} { lappend bad_d [$inst getName] }
  }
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
  [expr {[llength $bad_d] ? "[llength $bad_d] flops without D on their tie-low cell: [lrange $bad_d 0 4]" : "[expr {$eco ? "$free_flops free" : [llength $flops]}] flops"}]
if {$eco} {
  verdict used_flop_data [expr {![llength $bad_used_d]}] \
    [expr {[llength $bad_used_d] ? "[llength $bad_used_d] used flops without logic on D: [lrange $bad_used_d 0 4]" : "D of the $used_flops used flops driven by logic"}]
}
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
