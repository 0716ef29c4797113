# fails: gate_outputs_open
# the output of a spare inverter given a net
set inst [$block findInst spare_c20_inv_1]
$inst setDoNotTouch 0
[$inst findITerm Y] connect [odb::dbNet_create $block spare_case_output]
$inst setDoNotTouch 1
