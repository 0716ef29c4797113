source flow/common.tcl
open_stage 3_scan
set block [ord::get_db_block]

# sliced registers by name, whose brackets the database may escape; word-parallel registers hold bit b of word w at index 31 w + b
set words_of {}
set multipliers_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_quad_lane\.state_q|u_mix_layer\.stage_q|u_mix_layer\.out_q)\\?\[(\d+)\\?\]} $name -> register index]} {
    dict lappend words_of [expr {$index / $slice_bits}] [list [expr {$index % $slice_bits}] $inst]
  } elseif {[regexp {^(.*)\.operand_[ab]_q\\?\[(\d+)\\?\]} $name -> multiplier bit]} {
    dict lappend multipliers_of $multiplier [list $bit $inst]
  }
}

# columns from west to east: words 0 to 7, the power units' multipliers, the lane's multipliers, words 8 to 15
set power_multipliers [lsort [lsearch -all -inline -not [dict keys $multipliers_of] u_quad_lane.*]]
set lane_multipliers [lsort [lsearch -all -inline [dict keys $multipliers_of] u_quad_lane.*]]
set columns {}
for {set word 0} {$word < $slice_words} {incr word} {
  if {$word == $slice_words / 2} {
    foreach multiplier [concat $power_multipliers $lane_multipliers] { lappend columns [dict get $multipliers_of $multiplier] }
  }
  lappend columns [dict get $words_of $word]
}
puts "slices: [llength $columns] columns, $slice_bits bands"

# rows by height, with their orientation and the cells already fixed in them
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
}

# the nearest free spot to x in the row at y, on the site grid, with the row's orientation
proc free_spot {x y width} {
  global rows_at taken site_width
  for {set offset 0} {$offset < 200} {incr offset} {
    foreach sign {1 -1} {
      set left [expr {$x + $sign * $offset * $site_width}]
      set right [expr {$left + $width}]
      if {![dict exists $rows_at $y]} { return {} }
      set inside {}
      foreach segment [dict get $rows_at $y] {
        lassign $segment row_x0 row_x1 orient
        if {$left >= $row_x0 && $right <= $row_x1 && ($left - $row_x0) % $site_width == 0} { set inside $orient }
      }
      if {$inside eq ""} continue
      set clear 1
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          if {$left < [lindex $span 1] && $right > [lindex $span 0]} { set clear 0; break }
        }
      }
      if {$clear} { return [list $left $inside] }
    }
  }
  return {}
}

# each register goes to the centre of its column in its own row of its bit's band
lassign [slice_region] region_x0 region_y0 region_x1 region_y1
set column_width [expr {($region_x1 - $region_x0) / [llength $columns]}]
set placed 0
set column_index 0
foreach column $columns {
  set centre_x [dbu [expr {$region_x0 + ($column_index + 0.5) * $column_width}]]
  foreach bit [lsort -integer -unique [lmap entry $column { lindex $entry 0 }]] {
    set members [lmap entry $column { expr {[lindex $entry 0] == $bit ? [lindex $entry 1] : [continue]} }]
    lassign [band_box $bit] band_x0 band_y0 band_x1 band_y1
    set first_row [expr {int(ceil(([dbu $band_y0] - [dbu [lindex [core_box] 1]]) / double($row_height)))}]
    set last_row [expr {int(floor(([dbu $band_y1] - [dbu [lindex [core_box] 1]]) / double($row_height))) - 1}]
    set row_count [expr {$last_row - $first_row + 1}]
    set index 0
    foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $members] {
      set target [expr {$first_row + int(($index + 0.5) * $row_count / [llength $members])}]
      set width [[$inst getMaster] getWidth]
      set x [expr {$centre_x - $width / 2 - ($centre_x - $width / 2) % $site_width}]
      set candidates {}
      for {set row $first_row} {$row <= $last_row} {incr row} { lappend candidates [list [expr {abs($row - $target)}] $row] }
      set spot {}
      foreach entry [lsort -integer -index 0 $candidates] {
        set y [expr {[dbu [lindex [core_box] 1]] + [lindex $entry 1] * $row_height}]
        set spot [free_spot $x $y $width]
        if {$spot ne ""} break
      }
      if {$spot eq ""} { error "no room for [$inst getName] in band $bit" }
      lassign $spot x orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      incr placed
      incr index
    }
  }
  incr column_index
}
puts "slices: $placed registers placed"

save_stage 4_slices
