# fails: scan_chains
# one scan flop takes its own output as scan input again, which cuts its chain in two
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} break
}
set scan_input [$inst findITerm SI]
$scan_input disconnect
$scan_input connect [[$inst findITerm QN] getNet]
