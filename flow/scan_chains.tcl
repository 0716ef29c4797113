# scan chains stitched by location after global placement: the flops are cut into vertical strips of equal count,
# and each chain runs down the west half of its strip and back up the east half, so both ends lie near the north pins
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
  }
}
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {double([llength $flops]) / $chain_count}]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a net that drives nothing loses its driver, and so on back to the tie cell
proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} return
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    odb::dbInst_destroy $inst
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

# With fine-grained gates each half strip is ordered by nearest neighbour, where a hop onto another gate's flops
# costs as much as extra wire and a step against the half's direction counts double, so that most hops launch
# and capture on one branch of the tree and the chain still runs down and back up.
proc nearest_order {entries direction gate_cost} {
  set index [expr {$direction eq "decreasing" ? [lsort -integer -decreasing -index 2 -indices $entries] : [lsort -integer -increasing -index 2 -indices $entries]}]
  set current [lindex $entries [lindex $index 0]]
  set left [lreplace $entries [lindex $index 0] [lindex $index 0]]
  set result [list $current]
  set sign [expr {$direction eq "decreasing" ? 1 : -1}]
  while {[llength $left]} {
    lassign $current inst x y clock
    set best 0
    set best_cost Inf
    set position 0
    foreach entry $left {
      lassign $entry - next_x next_y next_clock
      set cost [expr {abs($next_x - $x) + abs($next_y - $y) + max(0, $sign * ($next_y - $y))}]
      if {$next_clock ne $clock} { set cost [expr {$cost + $gate_cost}] }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $position
      }
      incr position
    }
    set current [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend result $current
  }
  return $result
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
  set half [expr {[llength $strip] / 2}]
  if {$fine_gates} {
    set gate_cost [expr {round($scan_gate_cost * [$block getDbUnitsPerMicron])}]
    set down [nearest_order [lrange $strip 0 [expr {$half - 1}]] decreasing $gate_cost]
    set up [nearest_order [lrange $strip $half end] increasing $gate_cost]
  } else {
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach entry [concat $down $up] {
    set scan_input [[lindex $entry 0] findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[[lindex $entry 0] findITerm QN] getNet]
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  drop_dangling $tied
  lappend lengths [llength $strip]
}
puts "scan chains: $chain_count, [llength $flops] flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] each"
