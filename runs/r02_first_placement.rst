r02 First placement at the target clock
=======================================

The three-unit netlist of r01 was placed on the designed floorplan (macro columns, 31 bands, scan
flops swapped in, timing-driven global placement, setup repair, detailed placement) at 889 ps with
5% derates, 27 ps setup uncertainty and ideal clocks (commit bb014c7).

================================= ================= ================
stage                             setup WNS          setup TNS
================================= ================= ================
global placement                  -103.6 ps          -12,291 ps
setup repair, detailed placement  +31.8 ps           0
================================= ================= ================

Hold with ideal clocks was -11.4 ps worst, on short scan-out to scan-in paths, left to the repair
after the clock tree. The worst setup paths after repair ran through the mixing layer's second stage
(``u_mix_layer.stage_q`` into ``out_q``) and from the walker's commit register into the mixing
layer's input select. The core came out at 189.9 x 146.1 um (three units), tall enough for the
state banks to stay in their macro columns. The equivalence proof of the placed netlist against the
RTL passed.

A trial global route, outside the flow, left 359 gcell edges over capacity at 40% usage. The
routing stages that followed set layer adjustments from the congestion map (r03).
