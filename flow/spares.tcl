# Spare gates are dont_touch with their tie cells and tie nets, so that no repair resizes, moves or removes
# them. Spare flops stay free, since a dont_touch flop stops the tree builder, and they are built as the scan
# swap builds its flops, so that the chains can be stitched through them.

set block [ord::get_db_block]
set db [ord::get_db]

# standard-cell sites, sampled every spare_sample um along each row: {x y} in microns
proc spare_samples {} {
  global spare_sample
  set samples {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    for {set x [expr {$x0 + $spare_sample / 2}]} {$x < $x1} {set x [expr {$x + $spare_sample}]} { lappend samples [list $x $y] }
  }
  return $samples
}

# samples in bins of spare_bin um, for nearest-point searches
proc bin_samples {samples} {
  global spare_bin
  set bins [dict create]
  foreach sample $samples {
    lassign $sample x y
    dict lappend bins [list [expr {int($x / $spare_bin)}] [expr {int($y / $spare_bin)}]] $sample
  }
  return $bins
}

# the sample nearest to a point (Manhattan), if one lies within reach
proc nearest_sample {bins x y reach} {
  global spare_bin
  set best {}
  set best_distance Inf
  set span [expr {int(ceil($reach / $spare_bin))}]
  set bx [expr {int($x / $spare_bin)}]
  set by [expr {int($y / $spare_bin)}]
  for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
    for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
      if {![dict exists $bins [list $i $j]]} continue
      foreach sample [dict get $bins [list $i $j]] {
        lassign $sample sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $sample
        }
      }
    }
  }
  expr {$best_distance <= $reach ? $best : {}}
}

proc near_any {points x y reach} {
  foreach point $points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} { return 1 }
  }
  return 0
}

# the box of a unit's placed cells between the given quantiles in x and in y
proc unit_box {prefix quantile} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    lassign [instance_box $inst] x0 y0 x1 y1
    lappend xs [expr {($x0 + $x1) / 2}]
    lappend ys [expr {($y0 + $y1) / 2}]
  }
  set count [llength $xs]
  if {$count < 10} { error "unit $prefix has $count placed cells" }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int($quantile * ($count - 1))}]
  set high [expr {int((1 - $quantile) * ($count - 1))}]
  list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

proc in_box {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Cluster centres {x y clock}: the grid, the half-pitch grid over the dense units, and a cluster wherever a
# site is still out of reach, placed where it brings the most such sites within reach.
proc spare_centres {} {
  global spare_pitch spare_place_reach spare_dense_units spare_dense_quantile spare_lite_units spare_snap
  global spare_lite_clusters
  set samples [spare_samples]
  set bins [bin_samples $samples]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set boxes [dict create]
  foreach unit [concat $spare_dense_units $spare_lite_units] {
    if {[dict exists $boxes $unit]} continue
    lassign [unit_box $unit. $spare_dense_quantile] x0 y0 x1 y1
    set margin [expr {$spare_pitch / 4}]
    dict set boxes $unit [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  set centres {}
  set counts [dict create grid 0 dense 0 added 0]
  # the grid, then the half-pitch grid over the dense units
  foreach {kind pitch} [list grid $spare_pitch dense [expr {$spare_pitch / 2}]] {
    for {set y [expr {$core_y0 + $pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
      for {set x [expr {$core_x0 + $pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
        if {$kind eq "dense"} {
          set inside 0
          foreach unit $spare_dense_units { if {[in_box [dict get $boxes $unit] $x $y]} { set inside 1 } }
          if {!$inside} continue
        }
        set sample [nearest_sample $bins $x $y $spare_snap]
        if {$sample eq ""} continue
        if {[near_any $centres {*}$sample [expr {$pitch / 2}]]} continue
        lappend centres $sample
        dict incr counts $kind
      }
    }
  }
  # sites still out of reach get a cluster at the sample that brings the most of them within reach
  set uncovered [lmap sample $samples { expr {[near_any $centres {*}$sample $spare_place_reach] ? [continue] : $sample} }]
  while {[llength $uncovered]} {
    lassign [lindex $uncovered 0] ux uy
    set best {}
    set best_count -1
    foreach candidate $uncovered {
      lassign $candidate cx cy
      if {abs($cx - $ux) + abs($cy - $uy) > $spare_place_reach / 2} continue
      set count 0
      foreach other $uncovered {
        if {abs([lindex $other 0] - $cx) + abs([lindex $other 1] - $cy) <= $spare_place_reach} { incr count }
      }
      if {$count > $best_count} {
        set best_count $count
        set best $candidate
      }
    }
    lappend centres $best
    dict incr counts added
    set uncovered [lmap sample $uncovered { expr {[near_any [list $best] {*}$sample $spare_place_reach] ? [continue] : $sample} }]
  }
  # The register file's clusters take clk_lite, and so many of the nearest others that an ECO of
  # spare_lite_clusters clusters' flops fits on clk_lite.
  set result {}
  set lite 0
  foreach centre $centres {
    set clock clk
    foreach unit $spare_lite_units { if {[in_box [dict get $boxes $unit] {*}$centre]} { set clock clk_lite } }
    if {$clock eq "clk_lite"} { incr lite }
    lappend result [list {*}$centre $clock]
  }
  set distances {}
  set index 0
  foreach entry $result {
    lassign $entry x y clock
    if {$clock eq "clk"} {
      set distance Inf
      foreach unit $spare_lite_units {
        lassign [dict get $boxes $unit] x0 y0 x1 y1
        set distance [expr {min($distance, max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1))}]
      }
      lappend distances [list $index $distance]
    }
    incr index
  }
  foreach entry [lrange [lsort -real -index 1 $distances] 0 [expr {$spare_lite_clusters - $lite - 1}]] {
    lset result [lindex $entry 0] 2 clk_lite
  }
  puts "spare clusters: [llength $result] ([dict get $counts grid] on the grid, [dict get $counts dense] over the dense units, [dict get $counts added] added for reach), [llength [lsearch -all -index 2 $result clk_lite]] on clk_lite"
  dict for {unit box} $boxes { puts [format "spare box %s: %.1f %.1f %.1f %.1f" $unit {*}$box] }
  return $result
}

# the cells of one cluster, in rows about its centre: each entry {name master}
proc cluster_rows {} {
  global spare_mix
  set cells [dict create]
  foreach {type master count} $spare_mix {
    for {set i 0} {$i < $count} {incr i} { dict set cells ${type}_$i $master }
  }
  set rows [list [list] [list] [list]]
  # flops and the tie cell, then the simple gates, then the complex ones
  dict for {name master} $cells {
    set row [expr {[string match flop_* $name] || [string match tie_* $name] ? 0 : ([regexp {^(inv|buf|nand2|nor2|and2|or2)_} $name] ? 1 : 2)}]
    lset rows $row [concat [lindex $rows $row] [list [list $name $master]]]
  }
  return $rows
}

proc insert_spares {} {
  global spare_mix spare_lite_clock_pin
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set clocks [dict create clk [[$block findBTerm clk] getNet]]
  lassign [split $spare_lite_clock_pin /] lite_inst lite_pin
  dict set clocks clk_lite [[[instance_named $lite_inst] findITerm $lite_pin] getNet]
  set rows [cluster_rows]
  set index 0
  set flops 0
  set gates 0
  foreach centre [spare_centres] {
    lassign $centre cx cy clock
    set prefix spare_c$index
    set tie [odb::dbInst_create $block [$db findMaster [lindex $spare_mix [expr {[lsearch -exact $spare_mix tie] + 1}]]_ASAP7_75t_L] ${prefix}_tie_0]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    set row_index 0
    foreach row $rows {
      set width 0
      foreach entry $row { incr width [[$db findMaster [lindex $entry 1]_ASAP7_75t_L] getWidth] }
      set x [expr {[dbu $cx] - $width / 2}]
      set y [expr {[dbu $cy] + ($row_index - 1) * $row_height}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
      foreach entry $row {
        lassign $entry name master_name
        if {$name eq "tie_0"} {
          set inst $tie
        } else {
          set master [$db findMaster ${master_name}_ASAP7_75t_L]
          set inst [odb::dbInst_create $block $master ${prefix}_$name]
          if {[string match flop_* $name]} {
            set output [odb::dbNet_create $block ${prefix}_${name}_qn]
            [$inst findITerm QN] connect $output
            [$inst findITerm SI] connect $output
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm D] connect $tie_net
            [$inst findITerm CLK] connect [dict get $clocks $clock]
            incr flops
          } else {
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            $inst setDoNotTouch 1
            incr gates
          }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
      }
      incr row_index
    }
    $tie_net setDoNotTouch 1
    incr index
  }
  global_connect
  puts "spare cells: $index clusters, $gates gates, $flops flops, $index tie cells"
}

insert_spares
