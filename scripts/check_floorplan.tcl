source flow/settings.tcl

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_MUTATION)]} { source $::env(CHECK_MUTATION) }

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc um {value} {
  global units
  expr {double($value) / $units}
}

proc rect_box {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc box_of {object} {
  rect_box [$object getBBox]
}

proc near {a b {tolerance 0.06}} {
  expr {abs($a - $b) <= $tolerance}
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

set die [rect_box [$block getDieArea]]
set core [rect_box [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set fixed_width $core_width
set fixed_height $core_height
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# power units of the level, counted by their instances
set units_found {}
foreach inst [$block getInsts] {
  if {[regexp {^g_power\\?\[(\d+)\\?\]\.} [$inst getName] -> unit]} { dict set units_found $unit 1 }
}
verdict power_units [expr {[dict size $units_found] == $power_units}] \
  "[dict size $units_found] in the netlist, $power_units expected for $level"

# outline: 1.3 to 1, and the synthesized cells at 48% of the core that the macros leave free
set synthesized 0.0
set channel [open $::env(FLOORPLAN_DEF)]
set in_components 0
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} { set in_components 1 }
  if {[regexp {^END COMPONENTS} $line]} break
  if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
    set master [[ord::get_db] findMaster $name]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* $name]} {
      set synthesized [expr {$synthesized + [master_area $master]}]
    }
  }
}
close $channel
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
  }
}
set free [expr {$core_width * $core_height - $macro_area}]
if {$fixed_width eq ""} {
  verdict outline 0 [format "core %.3f x %.3f um, no outline fixed for %s" $core_width $core_height $level]
} else {
  verdict outline [expr {[near $core_width $fixed_width 0.001] && [near $core_height $fixed_height 0.001]}] \
    [format "core %.3f x %.3f um, fixed at %.3f x %.3f um" $core_width $core_height $fixed_width $fixed_height]
}
verdict aspect [near [expr {$core_width / $core_height}] $aspect_ratio 0.01] [format "core %.2f x %.2f um" $core_width $core_height]
verdict utilization [near [expr {$synthesized / $free}] $utilization 0.005] \
  [format "synthesized cells %.1f um2 over %.1f um2 free, %.1f%%" $synthesized $free [expr {100 * $synthesized / $free}]]

# macros: columns, orientation, flush edges, pins toward the core
proc macro {pattern} {
  global macros
  foreach inst $macros { if {[string match $pattern [$inst getName]]} { return $inst } }
  error "no macro $pattern"
}

proc pin_side {inst} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set box [$inst getBBox]
  expr {[tcl::mathop::+ {*}$xs] / [llength $xs] < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}
}

set columns_fit [expr {$core_height >= 84.0 + 46.8}]
foreach {pattern column expected_orient} {
  *u_level_buffer_low0* west MY *u_level_buffer_high0* west MY *u_state_bank0* west MY
  *u_level_buffer_low1* east R0 *u_level_buffer_high1* east R0 *u_state_bank1* east R0
  *u_const_memory* middle R0
} {
  set inst [macro $pattern]
  lassign [box_of $inst] x0 y0 x1 y1
  set name [$inst getName]
  set faces [expr {$column eq "west" ? "east" : "west"}]
  verdict orientation [expr {[$inst getOrient] eq $expected_orient && [pin_side $inst] eq $faces}] "$name [$inst getOrient], pins [pin_side $inst]"
  verdict fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$inst getPlacementStatus]"
  if {[string match *bank* $name]} {
    verdict bank_channel [near $y0 [expr {$core_y0 + $bank_channel}] 0.05] [format "%s at y %.3f, core %.3f, channel %.2f um" $name $y0 $core_y0 $bank_channel]
  } else {
    verdict flush_north [near $y1 $core_y1 0.05] [format "%s top %.3f, core %.3f" $name $y1 $core_y1]
  }
}
lassign [box_of [macro *u_level_buffer_low0*]] outer0_x0 - outer0_x1
lassign [box_of [macro *u_level_buffer_high0*]] inner0_x0 - inner0_x1
lassign [box_of [macro *u_level_buffer_high1*]] inner1_x0 - inner1_x1
lassign [box_of [macro *u_level_buffer_low1*]] outer1_x0 - outer1_x1
verdict edge_strip [expr {[near [expr {$outer0_x0 - $core_x0}] $edge_strip 0.06] && [near [expr {$core_x1 - $outer1_x1}] $edge_strip 0.06]}] \
  [format "west %.2f um, east %.2f um" [expr {$outer0_x0 - $core_x0}] [expr {$core_x1 - $outer1_x1}]]
verdict pair_channel [expr {[near [expr {$inner0_x0 - $outer0_x1}] $pair_channel 0.06] && [near [expr {$outer1_x0 - $inner1_x1}] $pair_channel 0.06]}] \
  [format "west %.2f um, east %.2f um" [expr {$inner0_x0 - $outer0_x1}] [expr {$outer1_x0 - $inner1_x1}]]
foreach bank {*u_state_bank0* *u_state_bank1*} {
  lassign [box_of [macro $bank]] x0 y0 x1 y1
  set in_column [expr {$x1 <= $inner0_x1 + 0.01 || $x0 >= $inner1_x0 - 0.01}]
  verdict bank_column [expr {$in_column == $columns_fit}] [format "%s %s, core height %.2f um" $bank [expr {$in_column ? "in its column" : "in the central region"}] $core_height]
}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set inside [expr {$x0 >= $core_x0 - 1e-3 && $y0 >= $core_y0 - 1e-3 && $x1 <= $core_x1 + 1e-3 && $y1 <= $core_y1 + 1e-3}]
  set clear 1
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_of $other] a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { set clear 0 }
  }
  verdict macro_legal [expr {$inside && $clear}] "[$inst getName] inside the core and clear of the others"
}

# keep-outs: no standard cell in a macro halo or in a pair's pin channel
set intruders {}
set keepouts [lmap inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]
}]
lassign [box_of [macro *u_level_buffer_low0*]] - pair_y0 - pair_y1
lappend keepouts [list $outer0_x1 $pair_y0 $inner0_x0 $pair_y1] [list $inner1_x1 $pair_y0 $outer1_x0 $pair_y1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [box_of $inst] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { lappend intruders [$inst getName]; break }
  }
}
verdict keepouts [expr {![llength $intruders]}] "[llength $intruders] cells in halos or channels [lrange $intruders 0 4]"

# pins: sides and layers, the clock at the north centre, stream data beside its band
# bands: ten rows each from the south core edge, or from above the state banks with fewer rows where the region is lower
set row_height 0.27
set slice_y0 [expr {$columns_fit ? $core_y0 : [lindex [box_of [macro *u_state_bank0*]] 3] + $macro_halo}]
set slice_y0 [expr {$core_y0 + ceil(($slice_y0 - $core_y0) / $row_height - 1e-6) * $row_height}]
set slice_y1 [expr {[lindex [box_of [macro *u_const_memory*]] 1] - $macro_halo}]
set band_height [expr {min($band_rows, int(($slice_y1 - $slice_y0) / $row_height / $slice_bits)) * $row_height}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { lappend misplaced "$name unplaced"; continue }
  set bpin [lindex [$bterm getBPins] 0]
  set shape [lindex [$bpin getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  if {[string match s_leaf_* $name]} {
    set ok [expr {[near $x $die_x0 0.1] && $layer in $side_pin_layers}]
  } elseif {[string match m_node_* $name]} {
    set ok [expr {[near $x $die_x1 0.1] && $layer in $side_pin_layers}]
  } else {
    set ok [expr {[near $y $die_y1 0.1] && $layer in $north_pin_layers && $x >= $inner0_x1 && $x <= $inner1_x0}]
  }
  if {$name eq "clk"} { set ok [expr {$ok && [near $x [expr {($die_x0 + $die_x1) / 2}] 0.5]}] }
  if {[regexp {^(s_leaf|m_node)_tdata\[(\d+)\]$} $name -> bus index] && $index % 32 < $slice_bits} {
    set band_y0 [expr {$slice_y0 + ($index % 32) * $band_height}]
    set ok [expr {$ok && $y >= $band_y0 && $y <= $band_y0 + $band_height}]
  }
  if {!$ok} { lappend misplaced [format "%s %s (%.2f, %.2f)" $name $layer $x $y] }
}
verdict pins [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 3]"

# scan: no plain flip-flop is left, and every scan flop's enable comes from scan_en through buffers and inverter pairs
proc driven_by_port {net port} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return [expr {!$inverted}] } }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # the repairs after the clock tree may drive the enable with a clock inverter
    if {[regexp {^(INVx|CKINVDCx)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUFx* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}
set plain {}
set scan 0
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend plain [$inst getName] }
  if {[string match SDFH* $master]} {
    incr scan
    set enable [[$inst findITerm SE] getNet]
    set data [[$inst findITerm SI] getNet]
    if {$enable eq "NULL" || $data eq "NULL" || ![driven_by_port $enable scan_en]} { lappend loose [$inst getName] }
  }
}
verdict scan_flops [expr {![llength $plain] && $scan > 0}] "$scan scan flops, [llength $plain] plain [lrange $plain 0 2]"
verdict scan_enable [expr {![llength $loose]}] "[llength $loose] scan flops without scan_en or scan input [lrange $loose 0 2]"

# scan chains: from each scan_in through scan inputs to its scan_out, every scan flop on one chain, lengths within 5%
proc next_stops {net} {
  set stops {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend stops $bterm } }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops $inst
      } elseif {[regexp {^(BUF|INV)x} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $stops
}
set chains {}
set on_chains {}
set broken {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set length 0
  while {$net ne "NULL"} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} { lappend broken "chain $chain after $length flops"; break }
    set stop [lindex $stops 0]
    if {[string match *dbBTerm* $stop]} {
      if {[$stop getName] ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends on [$stop getName]" }
      break
    }
    if {[dict exists $on_chains $stop]} { lappend broken "chain $chain loops"; break }
    dict set on_chains $stop 1
    incr length
    set net [[$stop findITerm QN] getNet]
  }
  lappend chains $length
}
set lengths [lsort -integer $chains]
verdict scan_chains [expr {[llength $chains] == 16 && ![llength $broken] && [dict size $on_chains] == $scan
  && [lindex $lengths end] <= 1.05 * [lindex $lengths 0]}] \
  "[llength $chains] chains of [lindex $lengths 0] to [lindex $lengths end] flops, [dict size $on_chains] of $scan scan flops on them [lrange $broken 0 2]"

# sliced registers: each in its bit's band, words in order from west to east
set outside {}
set word_x {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_quad_lane\.state_q|u_mix_layer\.stage_q|u_mix_layer\.out_q)\\?\[(\d+)\\?\]} $name -> register index]} {
    set bit [expr {$index % $slice_bits}]
    dict lappend word_x [list $register $bit] [list [expr {$index / $slice_bits}] [lindex [box_of $inst] 0]]
  } elseif {[regexp {\.operand_[ab]_q\\?\[(\d+)\\?\]} $name -> bit]} {
  } else continue
  lassign [box_of $inst] x0 y0 x1 y1
  set band_y0 [expr {$slice_y0 + $bit * $band_height}]
  if {$y0 < $band_y0 - 0.01 || $y1 > $band_y0 + $band_height + 0.01} { lappend outside $name }
}
set disordered {}
dict for {key entries} $word_x {
  set xs [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }]
  if {$xs ne [lsort -real $xs]} { lappend disordered $key }
}
verdict slices [expr {![llength $outside] && ![llength $disordered] && [dict size $word_x]}] \
  "[llength $outside] sliced registers outside their band, [llength $disordered] bands out of word order"

# layers: signals on M1 to M7, nothing of the block on M8 or M9
set top_signal [lindex $signal_layers 1]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in {M8 M9}} { lappend high [$net getName] }
    }
  }
}
verdict layers [expr {$top_signal eq "M7" && [lindex $signal_layers 0] in {M1 M2} && ![llength [lsort -unique $high]]}] \
  "signals [join $signal_layers -], supplies above M7 on [lsort -unique $high]"

# taps: every row piece holds one
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} { dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin] }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] { if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1; break } }
  }
  if {!$found} { incr bare }
}
verdict taps [expr {$bare == 0}] "$bare of [llength [$block getRows]] row pieces without a tap"

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
