# fails: slvt_share
# every RVT cell swapped to its SLVT twin, as an unbounded timing repair might
set netlist [regsub -all -line {^(\s*\w+_ASAP7_75t_)R(\s)} $netlist {\1SL\2}]
