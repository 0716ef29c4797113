source flow/common.tcl
source flow/checks.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports

# The touched nets are guided below M6, so that M6, M7 and the vias up to them keep release 2.3's masks. The
# detailed router keeps the block's layers, since it routes anew every net with wire above its top layer.
set eco_route_bottom_layer M2
set eco_route_top_layer M5
set hold_rounds 3

# release 2.3 as routed
set level_dir $build_dir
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

# Each used spare must be the cell at the place that release 2.3's spare map gives, and the map's nets must be
# the ones that the trace found, or the change stops.
set spare_map [dict create]
foreach row [read_rows $::env(SPARE_MAP)] { dict set spare_map [dict get $row instance] $row }
set eco_map [read_rows $::env(ECO_MAP)]
set faults 0
foreach row $eco_map {
  set name [dict get $row spare]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $spare_map $name]} {
    puts "eco2: FAIL $name is not in the database or not in the spare map"
    incr faults
    continue
  }
  set mapped [dict get $spare_map $name]
  set place [centre $inst]
  foreach {key value} [list cell [[$inst getMaster] getName] x_um [lindex $place 0] y_um [lindex $place 1]] {
    if {$value ne [dict get $mapped $key] || $value ne [dict get $row $key]} {
      puts "eco2: FAIL $name has $key $value, the spare map gives [dict get $mapped $key], the ECO map [dict get $row $key]"
      incr faults
    }
  }
}
set roles [dict create]
foreach row [read_rows $::env(ECO_NETS)] {
  set role [dict get $row role]
  dict set roles $role $row
  if {[dict get $row polarity] eq "register"} continue
  set net [$block findNet [dict get $row net]]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || "[[$driver getInst] getName]/[[$driver getMTerm] getName]" ne [dict get $row driver]} {
    puts "eco2: FAIL net [dict get $row net] of $role is missing or driven otherwise than by [dict get $row driver]"
    incr faults
  }
}
if {$faults} { error "eco2: $faults differences between the database and the maps" }
puts "eco2: [llength $eco_map] used spares match the spare map, [dict size $roles] nets and registers match the trace"

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [cell_state $inst] }
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $eco_route_bottom_layer-$eco_route_top_layer -clock [join $clock_layers -]
global_route -start_incremental

# the PEAK registers: spare flops whose D leaves the tie net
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

set patch_nets [dict create]
proc patch_net {name} {
  global patch_nets block
  if {![dict exists $patch_nets $name]} {
    dict set patch_nets $name [odb::dbNet_create $block eco2_[string trim [string map {[ _ ] {}} $name] _]]
  }
  return [dict get $patch_nets $name]
}

set registers [dict create]
foreach row $eco_map {
  if {[dict get $row type] ne "flop"} continue
  regexp {peak_q\[(\d+)\]} [dict get $row patch_cell] -> bit
  set inst [$block findInst [dict get $row spare]]
  dict set registers $bit $inst
  dict set patch_nets peak_n\[$bit\] [[$inst findITerm QN] getNet]
  set d [$inst findITerm D]
  release_tie $d
  $d connect [patch_net peak_next\[$bit\]]
}

# patch ports on the nets that the trace found, and the read-data register inputs that the patch takes over
dict for {role row} $roles {
  if {[dict get $row polarity] eq "register"} continue
  dict set patch_nets $role [$block findNet [dict get $row net]]
}
for {set bit 0} {$bit < 6} {incr bit} {
  set register [$block findInst [lindex [split [dict get $roles rdata_d\[$bit\] driver] /] 0]]
  set d [$register findITerm D]
  touch [$d getNet]
  $d disconnect
  $d connect [patch_net peak_rdata_next\[$bit\]]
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
  }
  lappend used_gates $inst
}
foreach inst $used_gates { $inst setDoNotTouch 1 }
dict for {name net} $patch_nets { touch $net }
# tie nets keep their dont_touch for the spares still on them
dict for {name net} $touched {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} { $net setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set drivers 0
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
  if {$drivers > 1} { error "eco2: net [$net getName] has $drivers drivers" }
}
puts "eco2: [llength $used_gates] spare gates and [dict size $registers] spare flops connected, [dict size $touched] nets touched"

# The touched nets lose their wires, so the extracted timing below counts no wire on them: their data paths are
# as fast as they can be, which bounds hold from below.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set changed_ends {}
for {set bit 0} {$bit < 6} {incr bit} {
  set register [lindex [split [dict get $roles rdata_d\[$bit\] driver] /] 0]
  lappend changed_ends [get_pins [string map {\\ \\\\} $register]/D]
  lappend changed_ends [get_pins [[dict get $registers $bit] getName]/D]
}

proc report_changed_ends {stage} {
  global eco_dir changed_ends
  set report $eco_dir/reports/$stage.rpt
  file delete $report
  foreach scene [sta::scenes] {
    foreach side {max min} {
      report_checks -scenes [$scene name] -path_delay $side -to $changed_ends -format end -group_path_count 12 >> $report
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      puts "eco2: $stage [$scene name] $side worst slack [format %.1f $slack] ps"
    }
  }
  report_checks -path_delay min -to $changed_ends -fields {capacitance slew} -digits 1 >> $report
}

# Hold is judged before routing, with no wire on the touched nets, which bounds the new paths' delay from below.
# Where a path into a changed end misses the margin, a free spare buffer nearest the path's first gate is put in
# front of that gate's input, which delays that branch alone, and the judgement is made again.
set used_spares [lmap row $eco_map { dict get $row spare }]
set free_buffers [dict create]
dict for {name row} $spare_map {
  if {[dict get $row type] eq "buf" && $name ni $used_spares} {
    dict set free_buffers $name [list [dict get $row x_um] [dict get $row y_um]]
  }
}
set hold_rows {}

proc hold_misses {} {
  global changed_ends hold_margin
  set misses [dict create]
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -scenes [$scene name] -path_delay min -to $changed_ends -group_path_count 100 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [get_property $path slack]]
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
      if {$load eq ""} { error "eco2: no gate input on the hold path to [get_full_name [get_property $path endpoint]]" }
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
  if {$best eq ""} { error "eco2: no free spare buffer left for hold" }
  set buffer [$block findInst [lindex $best 0]]
  dict unset free_buffers [lindex $best 0]
  set source [$load getNet]
  set net [odb::dbNet_create $block eco2_hold_[llength $hold_rows]]
  $buffer setDoNotTouch 0
  set input [$buffer findITerm A]
  release_tie $input
  $input connect $source
  [$buffer findITerm Y] connect $net
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $load disconnect
  $load connect $net
  $inst setDoNotTouch $held
  $buffer setDoNotTouch 1
  touch $source
  touch $net
  lassign [centre $buffer] bx by
  lappend hold_rows [list [$buffer getName] buf [[$buffer getMaster] getName] $bx $by hold_[llength $hold_rows] \
    "A=[$source getName] Y=[$net getName]"]
  puts "eco2: hold buffer [$buffer getName] in front of $load_name, [format %.1f [lindex $best 1]] um away"
}

proc destroy_touched_wires {} {
  global touched
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

extract_routed $platform_dir/rcx_patterns.rules
report_changed_ends eco2_unrouted


for {set round 1} {$round <= $hold_rounds} {incr round} {
  set misses [hold_misses]
  if {![dict size $misses]} break
  dict for {load slack} $misses { insert_hold_buffer $load }
  destroy_touched_wires
  extract_routed $platform_dir/rcx_patterns.rules
  report_changed_ends eco2_unrouted_$round
}
if {[dict size [hold_misses]]} { error "eco2: changed ends still miss hold by the margin of $hold_margin ps after $hold_rounds rounds of buffers" }
puts "eco2: [llength $hold_rows] hold buffers"
set channel [open $eco_dir/eco2_map_final.csv w]
puts $channel "# ECO 2 map with the hold buffers, written by flow/eco2.tcl from [file tail $::env(ECO_MAP)]"
puts $channel "spare,type,cell,x_um,y_um,patch_cell,pins"
foreach row $eco_map { puts $channel [join [lmap key {spare type cell x_um y_um patch_cell pins} { dict get $row $key }] ,] }
foreach row $hold_rows { puts $channel [join $row ,] }
close $channel
if {[info exists ::env(ECO_TRIAL)]} { exit }

# routes of the touched nets only, without a placement step; fill stays
global_route -end_incremental -congestion_report_file $eco_dir/reports/eco2_congestion.rpt
report_overflow $eco_dir/reports/eco2_congestion.rpt
if {[report_entries $eco_dir/reports/eco2_congestion.rpt]} { error "eco2: the routes of the changed nets end with overflow" }
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
check_route_violations $eco_dir/reports/eco2_drc.rpt
if {[wiring_faults]} { error "eco2: the routed wiring has opens or dead ends" }
global_connect
check_placement -verbose
check_macros
check_supplies

# changes against release 2.3, fill included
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
set channel [open $eco_dir/reports/eco2_changes.txt w]
dict for {kind names} $changes {
  puts $channel "cells $kind [llength $names]: [lsort $names]"
}
puts $channel "nets rerouted [dict size $touched]: [lsort [dict keys $touched]]"
close $channel
puts "eco2: [llength [dict get $changes added]] cells added, [llength [dict get $changes removed]] removed,\
 [llength [dict get $changes resized]] resized, [llength [dict get $changes moved]] moved, [dict size $touched] nets routed again"
if {[llength [concat {*}[dict values $changes]]]} { error "eco2: the base layers changed" }

# the changed database and its final views, written before extraction, which drops the router's patches
file mkdir $eco_dir/final
write_db $eco_dir/final/$design.odb
write_def $eco_dir/final/$design.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $eco_dir/final/$design.v

extract_routed $platform_dir/rcx_patterns.rules
report_changed_ends eco2_routed
report_scene_summary eco2_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
