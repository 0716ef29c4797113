# fails: u_mix_layer.out_q[40]
# bit 9 of word 1 of the mixing layer's output register sits one band too high
foreach inst [$block getInsts] {
  if {[regexp {^u_mix_layer\.out_q\\?\[40\\?\]} [$inst getName]]} {
    lassign [$inst getLocation] x y
    lassign [band_box 9] - band_y0 - band_y1
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [dbu [expr {$band_y1 - $band_y0}]]}]
  }
}
