# fails: flop_scan_enable
# a spare flop tied off like a spare gate, with SE on its cluster's tie-low cell
set flop [$block findInst spare_c50_flop_1]
set tie [[$flop findITerm D] getNet]
$tie setDoNotTouch 0
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $tie
