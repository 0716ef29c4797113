# fails: coverage_flop
# the clusters of one region removed: every spare whose centre lies in a 30 um square of the datapath
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [instance_box $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$x > 75 && $x < 105 && $y > 55 && $y < 85} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 } }
    odb::dbInst_destroy $inst
  }
}
