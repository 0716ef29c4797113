# fails: flop_clock
# a spare flop clocked from a clock gate's output, as if hung on a gated branch
set gate {}
foreach inst [$block getInsts] { if {[string match ICG* [[$inst getMaster] getName]]} { set gate $inst; break } }
set flop [$block findInst spare_c40_flop_0]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$gate findITerm GCLK] getNet]
