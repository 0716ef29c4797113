source flow/common.tcl
source flow/checks.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports

# The changed nets are guided below M6, as in release 2.4, and the detailed router keeps the block's layers.
set eco_route_bottom_layer M2
set eco_route_top_layer M5
set hold_rounds 3

# release 2.4 as routed
set build_dir [file dirname $::env(ECO_START)]
open_scenes [file rootname [file tail $::env(ECO_START)]]
set build_dir $eco_dir
set block [ord::get_db_block]

proc read_rows {file} {
  set channel [open $file]
  set rows {}
  set header {}
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    set fields [split $line ,]
    if {![llength $header]} {
      set header $fields
      continue
    }
    set row [dict create]
    foreach key $header value $fields { dict set row $key $value }
    lappend rows $row
  }
  close $channel
  return $rows
}

proc centre {inst} {
  set box [$inst getBBox]
  list [format %.3f [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]] [format %.3f [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]
}

proc tied_off {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 1 }
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}
}

# Each used spare must be the cell at the place that the spare map gives and still free in release 2.4, with its
# inputs on a tie cell and its output on no net, and the traced nets must be driven as the trace found them, or the
# change stops. A spare flop keeps its scan connections, so only its D input is judged.
set spare_map [dict create]
foreach row [read_rows $::env(SPARE_MAP)] { dict set spare_map [dict get $row instance] $row }
set eco_map [read_rows $::env(ECO_MAP)]
set faults 0
foreach row $eco_map {
  set name [dict get $row spare]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $spare_map $name]} {
    puts "eco3: FAIL $name is not in the database or not in the spare map"
    incr faults
    continue
  }
  set mapped [dict get $spare_map $name]
  set place [centre $inst]
  foreach {key value} [list cell [[$inst getMaster] getName] x_um [lindex $place 0] y_um [lindex $place 1]] {
    if {$value ne [dict get $mapped $key] || $value ne [dict get $row $key]} {
      puts "eco3: FAIL $name has $key $value, the spare map gives [dict get $mapped $key], the ECO map [dict get $row $key]"
      incr faults
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[dict get $row type] eq "flop" && $pin ne "D"} continue
    if {[$iterm isOutputSignal] ? [$iterm getNet] ne "NULL" : ![tied_off $iterm]} {
      puts "eco3: FAIL $name pin $pin is in use in release 2.4"
      incr faults
    }
  }
}
set roles [dict create]
foreach row [read_rows $::env(ECO_NETS)] {
  set role [dict get $row role]
  dict set roles $role $row
  set net [$block findNet [dict get $row net]]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || "[[$driver getInst] getName]/[[$driver getMTerm] getName]" ne [dict get $row driver]} {
    puts "eco3: FAIL net [dict get $row net] of $role is missing or driven otherwise than by [dict get $row driver]"
    incr faults
  }
}
if {$faults} { error "eco3: $faults differences between the database and the maps" }
puts "eco3: [llength $eco_map] used spares free and as the spare map gives them, [dict size $roles] nets as the trace found them"

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [cell_state $inst] }
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $eco_route_bottom_layer-$eco_route_top_layer -clock [join $clock_layers -]
global_route -start_incremental

# nets whose pins change, which lose their wires and are routed again
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

proc release_tie {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    touch $net
    $iterm disconnect
  }
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}

# patch nets: the traced nets, and new nets for the rest
set patch_nets [dict create]
dict for {role row} $roles {
  if {[dict get $row polarity] eq "true"} { dict set patch_nets $role [$block findNet [dict get $row net]] }
}
proc patch_net {name} {
  global patch_nets block
  if {![dict exists $patch_nets $name]} {
    dict set patch_nets $name [odb::dbNet_create $block eco3_[string trim [string map {[ _ ] {}} $name] _]]
  }
  return [dict get $patch_nets $name]
}

# the fifth-bit registers: spare flops whose D leaves the tie net and whose QN net, which feeds the next spare on
# the scan chain, becomes the register's output
set registers [dict create]
foreach row $eco_map {
  if {[dict get $row type] ne "flop"} continue
  set inst [$block findInst [dict get $row spare]]
  dict set registers [dict get $row patch_cell] $inst
  foreach connection [dict get $row pins] {
    lassign [split $connection =] pin name
    if {$pin eq "QN"} {
      dict set patch_nets $name [[$inst findITerm QN] getNet]
      touch [[$inst findITerm QN] getNet]
    }
  }
}
foreach row $eco_map {
  if {[dict get $row type] ne "flop"} continue
  set inst [$block findInst [dict get $row spare]]
  foreach connection [dict get $row pins] {
    lassign [split $connection =] pin name
    if {$pin eq "D"} {
      set d [$inst findITerm D]
      release_tie $d
      $d connect [patch_net $name]
    }
  }
}

# The loads of each release term move to the patch's output, and the term itself becomes the patch's input.
set changed_loads {}
dict for {role row} $roles {
  if {[dict get $row polarity] ne "loads"} continue
  set old [$block findNet [dict get $row net]]
  set new [patch_net $role]
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend changed_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    reconnect $iterm $new
  }
}

# spare gates: off the tie net, onto the patch's nets
set used_gates {}
foreach row $eco_map {
  if {[dict get $row type] eq "flop"} continue
  set inst [$block findInst [dict get $row spare]]
  $inst setDoNotTouch 0
  foreach connection [dict get $row pins] {
    lassign [split $connection =] pin name
    set iterm [$inst findITerm $pin]
    release_tie $iterm
    $iterm connect [patch_net $name]
    touch [patch_net $name]
  }
  lappend used_gates $inst
}
foreach inst $used_gates { $inst setDoNotTouch 1 }
# tie nets keep their dont_touch for the spares still on them
dict for {name net} $touched {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} { $net setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set drivers 0
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
  if {$drivers > 1} { error "eco3: net [$net getName] has $drivers drivers" }
}
dict for {name net} $patch_nets {
  set inputs 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr inputs } }
  if {[$net getFirstOutput] eq "NULL" || !$inputs} { error "eco3: patch net $name has no driver or drives nothing" }
}
puts "eco3: [llength $used_gates] spare gates and [dict size $registers] spare flops connected, [llength $changed_loads] loads\
 moved to the new release terms ($changed_loads), [dict size $touched] nets touched"

proc destroy_touched_wires {} {
  global touched
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# The touched nets lose their wires, so the extracted timing below counts no wire on them: their data paths are
# as fast as they can be, which bounds hold from below.
destroy_touched_wires

# ends whose logic changed: the fifth-bit registers and the registers after the moved loads
set changed_ends {}
dict for {name inst} $registers { lappend changed_ends [get_pins [string map {\\ \\\\} [$inst getName]]/D] }
set pending [lmap load $changed_loads { $block findInst [string range $load 0 [string last / $load]-1] }]
set seen [dict create]
set register_ends [dict create]
while {[llength $pending]} {
  set pending [lassign $pending inst]
  if {[dict exists $seen [$inst getName]]} continue
  dict set seen [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[string match {SDF*} [[$next getMaster] getName]]} {
        dict set register_ends "[$next getName]/[[$load getMTerm] getName]" 1
      } else {
        lappend pending $next
      }
    }
  }
}
dict for {end flag} $register_ends { lappend changed_ends [get_pins [string map {\\ \\\\} $end]] }
if {[llength $changed_ends] <= [dict size $registers]} { error "eco3: no register found after the moved loads" }
puts "eco3: changed ends [lsort [lmap end $changed_ends { get_full_name $end }]]"

proc report_changed_ends {stage} {
  global eco_dir changed_ends
  set report $eco_dir/reports/$stage.rpt
  file delete $report
  foreach scene [sta::scenes] {
    foreach side {max min} {
      report_checks -scenes [$scene name] -path_delay $side -to $changed_ends -format end -group_path_count 12 >> $report
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set ends [find_timing_paths -scenes [$scene name] -path_delay $side -to $changed_ends -group_path_count 1]
      set end_slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
      puts "eco3: $stage [$scene name] $side worst slack [format %.1f $slack] ps, changed ends $end_slack ps"
    }
  }
  report_checks -path_delay max -to $changed_ends -fields {capacitance slew} -digits 1 >> $report
  report_checks -path_delay min -to $changed_ends -fields {capacitance slew} -digits 1 >> $report
}

# Hold is judged before routing, with no wire on the touched nets, which bounds the new paths' delay from below.
# Where a path into a changed end misses the margin, a free spare buffer nearest the path's first gate is put in
# front of that gate's input, which delays that branch alone, and the judgement is made again.
set used_spares [lmap row $eco_map { dict get $row spare }]
set used_before [lmap row [read_rows $::env(USED_MAP)] { dict get $row spare }]
set free_buffers [dict create]
dict for {name row} $spare_map {
  if {[dict get $row type] eq "buf" && $name ni $used_spares && $name ni $used_before} {
    dict set free_buffers $name [list [dict get $row x_um] [dict get $row y_um]]
  }
}
set hold_rows {}

proc hold_misses {} {
  global changed_ends hold_margin
  set misses [dict create]
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -scenes [$scene name] -path_delay min -to $changed_ends -group_path_count 100 -endpoint_path_count 1] {
      # a path's slack property is in the user's unit already
      set slack [get_property $path slack]
      if {$slack >= $hold_margin} continue
      # the first input pin after the startpoint's output
      set load {}
      set seen_output 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
          set seen_output 1
        } elseif {$seen_output && $direction eq "input"} {
          set load [get_full_name $pin]
          break
        }
      }
      if {$load eq ""} { error "eco3: no gate input on the hold path to [get_full_name [get_property $path endpoint]]" }
      if {![dict exists $misses $load] || $slack < [dict get $misses $load]} { dict set misses $load $slack }
    }
  }
  return $misses
}

proc insert_hold_buffer {load_name} {
  global block free_buffers hold_rows
  set split [string last / $load_name]
  set inst [$block findInst [string range $load_name 0 $split-1]]
  set load [$inst findITerm [string range $load_name $split+1 end]]
  lassign [centre $inst] x y
  set best {}
  dict for {name place} $free_buffers {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $name $distance] }
  }
  if {$best eq ""} { error "eco3: no free spare buffer left for hold" }
  set buffer [$block findInst [lindex $best 0]]
  dict unset free_buffers [lindex $best 0]
  set source [$load getNet]
  set net [odb::dbNet_create $block eco3_hold_[llength $hold_rows]]
  $buffer setDoNotTouch 0
  set input [$buffer findITerm A]
  release_tie $input
  $input connect $source
  [$buffer findITerm Y] connect $net
  reconnect $load $net
  $buffer setDoNotTouch 1
  touch $source
  lassign [centre $buffer] bx by
  lappend hold_rows [list [$buffer getName] buf [[$buffer getMaster] getName] $bx $by hold_[llength $hold_rows] \
    "A=[$source getName] Y=[$net getName]"]
  puts "eco3: hold buffer [$buffer getName] in front of $load_name, [format %.1f [lindex $best 1]] um away"
}

extract_routed $platform_dir/rcx_patterns.rules
report_changed_ends eco3_unrouted

for {set round 1} {$round <= $hold_rounds} {incr round} {
  set misses [hold_misses]
  if {![dict size $misses]} break
  dict for {load slack} $misses { insert_hold_buffer $load }
  destroy_touched_wires
  extract_routed $platform_dir/rcx_patterns.rules
  report_changed_ends eco3_unrouted_$round
}
if {[dict size [hold_misses]]} { error "eco3: changed ends still miss hold by the margin of $hold_margin ps after $hold_rounds rounds of buffers" }
puts "eco3: [llength $hold_rows] hold buffers"
set channel [open $eco_dir/eco3_map_final.csv w]
puts $channel "# ECO 3 map with the hold buffers, written by flow/eco3.tcl from [file tail $::env(ECO_MAP)]"
puts $channel "spare,type,cell,x_um,y_um,patch_cell,pins"
foreach row $eco_map { puts $channel [join [lmap key {spare type cell x_um y_um patch_cell pins} { dict get $row $key }] ,] }
foreach row $hold_rows { puts $channel [join $row ,] }
close $channel
if {[info exists ::env(ECO_TRIAL)]} { exit }

# routes of the touched nets only, without a placement step; fill stays
global_route -end_incremental -congestion_report_file $eco_dir/reports/eco3_congestion.rpt
report_overflow $eco_dir/reports/eco3_congestion.rpt
if {[report_entries $eco_dir/reports/eco3_congestion.rpt]} { error "eco3: the routes of the changed nets end with overflow" }
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
check_route_violations $eco_dir/reports/eco3_drc.rpt
if {[wiring_faults]} { error "eco3: the routed wiring has opens or dead ends" }
global_connect
check_placement -verbose
check_macros
check_supplies

# changes against release 2.4, fill included
set changes [dict create added {} removed {} resized {} moved {}]
set after [dict create]
foreach inst [$block getInsts] { dict set after [$inst getName] [cell_state $inst] }
dict for {name state} $after {
  if {![dict exists $before $name]} {
    dict lappend changes added $name
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    dict lappend changes resized $name
  } elseif {[dict get $before $name] ne $state} {
    dict lappend changes moved $name
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} { dict lappend changes removed $name }
}
set channel [open $eco_dir/reports/eco3_changes.txt w]
dict for {kind names} $changes {
  puts $channel "cells $kind [llength $names]: [lsort $names]"
}
puts $channel "nets rerouted [dict size $touched]: [lsort [dict keys $touched]]"
close $channel
puts "eco3: [llength [dict get $changes added]] cells added, [llength [dict get $changes removed]] removed,\
 [llength [dict get $changes resized]] resized, [llength [dict get $changes moved]] moved, [dict size $touched] nets routed again"
if {[llength [concat {*}[dict values $changes]]]} { error "eco3: the base layers changed" }

# the changed database and its final views, written before extraction, which drops the router's patches
file mkdir $eco_dir/final
write_db $eco_dir/final/$design.odb
write_def $eco_dir/final/$design.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $eco_dir/final/$design.v

extract_routed $platform_dir/rcx_patterns.rules
report_changed_ends eco3_routed
report_scene_summary eco3_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
