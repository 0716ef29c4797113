# fails: flop_chains
# a spare flop taken out of its chain: the scan input after it joined to the link before it, its own output left
# without a load
set flop [$block findInst spare_c60_flop_0]
set before [[$flop findITerm SI] getNet]
set after [[$flop findITerm QN] getNet]
foreach iterm [$after getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $flop} {
    $iterm disconnect
    $iterm connect $before
  }
}
