# fails: mix
# one cluster without its majority gate
set inst [$block findInst spare_c70_maj_0]
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 } }
odb::dbInst_destroy $inst
