source flow/common.tcl

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  puts [format "%-4s %-52s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {$ok} { incr passed } else { incr failed }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

set database $::env(BAND_DB)
if {![file exists $database]} {
  verdict input 0 "missing $database"
  finish
}
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CHECK_MUTATION)] && $::env(CHECK_MUTATION) ne "" && [catch { source $::env(CHECK_MUTATION) } message]} {
  verdict case 0 "$::env(CHECK_MUTATION): $message"
  finish
}

# sliced registers by name
set registers {}
set units_found {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_power\\?\[(\d+)\\?\]\.} $name -> unit]} { dict set units_found $unit 1 }
  if {[regexp {^(u_quad_lane\.state_q|u_mix_layer\.stage_q|u_mix_layer\.out_q)\\?\[(\d+)\\?\]} $name -> register index]} {
    dict lappend registers $register [list [expr {$index % $slice_bits}] $inst]
  } elseif {[regexp {^(.*)\.(operand_[ab]_q)\\?\[(\d+)\\?\]} $name -> multiplier register bit]} {
    dict lappend registers [string map {\\ {}} $multiplier].$register [list $bit $inst]
  }
}

# register and multiplier counts
set multipliers {}
foreach key [dict keys $registers] {
  if {[regexp {^(.*)\.operand_[ab]_q$} $key -> multiplier] && $multiplier ni $multipliers} { lappend multipliers $multiplier }
}
set multipliers [lsort $multipliers]
set lane_multipliers [lsearch -all -inline $multipliers u_quad_lane.*]
set power_multipliers [lsearch -all -inline $multipliers g_power*]
verdict power_units [expr {[dict size $units_found] == $power_units}] \
  "[dict size $units_found] in the netlist, $power_units expected for $level"
set expected_count [expr {3 + $power_units}]
set counted [expr {[llength $lane_multipliers] == 3 && [llength $power_multipliers] == $power_units}]
verdict multipliers [expr {$counted && [llength $multipliers] == $expected_count}] \
  "[llength $multipliers] with sliced operands ([llength $lane_multipliers] in the lane, [llength $power_multipliers] in\
  [dict size $units_found] power units), $expected_count expected"
foreach register {u_quad_lane.state_q u_mix_layer.stage_q u_mix_layer.out_q} {
  set count [expr {[dict exists $registers $register] ? [llength [dict get $registers $register]] : 0}]
  verdict $register [expr {$count == $slice_words * $slice_bits}] "$count bits, [expr {$slice_words * $slice_bits}] expected"
}
foreach multiplier $multipliers {
  foreach operand {operand_a_q operand_b_q} {
    set key $multiplier.$operand
    set count [expr {[dict exists $registers $key] ? [llength [dict get $registers $key]] : 0}]
    verdict $key [expr {$count == $slice_bits}] "$count bits, $slice_bits expected"
  }
}

# macros looked up once for all bands
rename macro_instance find_macro_instance
proc macro_instance {pattern} {
  global macros_found
  if {![info exists macros_found($pattern)]} { set macros_found($pattern) [find_macro_instance $pattern] }
  return $macros_found($pattern)
}

# each register inside its band
set tolerance 0.001
for {set bit 0} {$bit < $slice_bits} {incr bit} { set bands($bit) [band_box $bit] }
dict for {register entries} $registers {
  foreach entry [lsort -command {apply {{a b} { expr {[lindex $a 0] - [lindex $b 0]} }}} $entries] {
    lassign $entry bit inst
    regexp {^[^$]*} [string map {\\ {}} [$inst getName]] name
    if {![$inst isPlaced]} {
      verdict $name 0 "bit $bit, not placed"
      continue
    }
    lassign $bands($bit) band_x0 band_y0 band_x1 band_y1
    lassign [instance_box $inst] x0 y0 x1 y1
    set inside [expr {$x0 >= $band_x0 - $tolerance && $x1 <= $band_x1 + $tolerance
      && $y0 >= $band_y0 - $tolerance && $y1 <= $band_y1 + $tolerance}]
    verdict $name $inside [format "bit %d at (%.2f %.2f), band %.2f to %.2f by %.2f to %.2f um" \
      $bit $x0 $y0 $band_x0 $band_x1 $band_y0 $band_y1]
  }
}
finish
