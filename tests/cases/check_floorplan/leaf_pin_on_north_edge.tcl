# fails: pins
# bit 0 of the leaf stream moved from the west edge to the north edge on M4
set bterm [$block findBTerm {s_leaf_tdata[0]}]
set bpin [lindex [$bterm getBPins] 0]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2 + 2000}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] $x [expr {[$die yMax] - 48}] [expr {$x + 48}] [$die yMax]
$bpin setPlacementStatus FIRM
