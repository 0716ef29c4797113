r13 Slice placement on a resynthesized netlist
==============================================

The slice-placement stage (``flow/slices.tcl``) finds the sliced registers by name, so it must place
them again after any resynthesis. To show it, the RTL of r12 was synthesized again with every SLVT
cell kept out (``make SYNTH_EXTRA_DONT_USE='*_ASAP7_75t_SL'``), which maps the whole netlist anew
and keeps the register names, and the whole flow ran on it in its own build folder.

=============================== ================ ================
figure                          r12              r13
=============================== ================ ================
synthesized cells               58,223           61,507
SLVT cells after synthesis      9,816            0
registers                       9,194            9,194
sliced registers placed         1,798            1,798
global route overflow           0                0
ECO stage                       89 cells added   85 cells added
setup WNS after routing, SS     +12.3 ps         +11.2 ps
hold WNS after the ECO, FF      +5.1 ps          +5.1 ps
band check, routed database     passed           1812 passed, 0 failed
=============================== ================ ================

The stage placed all 1,798 registers in 21 columns and 31 bands, with no change to the script or
its settings. The band check on the routed database counted every register of each sliced word and
multiplier operand and found each in its band. The layout repairs used SLVT cells again (7,781 in
the routed netlist), since only synthesis was asked to leave them out. Sign-off was not run on this
layout.
