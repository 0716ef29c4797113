# fails: gate_inputs_tied
# one input of a spare NAND2 taken off its tie-low cell onto a net of its own
set inst [$block findInst spare_c10_nand2_0]
set net [[$inst findITerm A] getNet]
$net setDoNotTouch 0
$inst setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm A] connect [odb::dbNet_create $block spare_case_floating]
$inst setDoNotTouch 1
