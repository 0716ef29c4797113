# fails: used_gate_inputs
# an input of the map's first used gate left on its cluster's tie-low net
set row [lsearch -inline -not -index 3 $eco_rows flop]
set inst [$block findInst [dict get $row spare]]
regexp {^spare_c(\d+)_} [$inst getName] -> cluster
set tie [[[$block findInst spare_c${cluster}_tie_0] findITerm L] getNet]
foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} break }
$inst setDoNotTouch 0
$tie setDoNotTouch 0
$iterm disconnect
$iterm connect $tie
$inst setDoNotTouch 1
