# fails: orientation
# state bank 0 turned back to R0, so its pins face the west die edge instead of the core
foreach inst [$block getInsts] {
  if {[string match *u_state_bank0* [$inst getName]]} {
    set origin [$inst getOrigin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setOrigin {*}$origin
  }
}
