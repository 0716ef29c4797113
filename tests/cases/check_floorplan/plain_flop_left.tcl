# fails: scan_flops
# one plain flip-flop beside the scan flops, as if the swap had missed it
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] missed_plain_flop]
set die [$block getDieArea]
$flop setLocation [expr {[$die xMin] + 20000}] [expr {[$die yMin] + 20000}]
$flop setPlacementStatus PLACED
