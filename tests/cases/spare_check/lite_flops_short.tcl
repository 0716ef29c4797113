# fails: flop_clock
# the register file's spare flops moved to clk, leaving too few on clk_lite for an ECO there
set clk [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  set pin [$inst findITerm CLK]
  if {[net_source [$pin getNet]] ne "port clk"} {
    $pin disconnect
    $pin connect $clk
  }
}
