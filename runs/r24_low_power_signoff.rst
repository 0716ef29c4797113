r24 Release 2.1, second sign-off run
====================================

``make low-power-signoff SIGNOFF_OPTIONS=--record`` ran on commit 43b2dbf with the reset term in the
SRAM gates' enables and the leakage stage's 26 ps margin, both committed after the run started
(1b8f021, ca268d2). The flow rebuilt the level from synthesis, since the patch had changed. The
sign-off command ended with SIGNOFF PASS (28 checks passed, six not applicable). Its records were
not kept, because setup at SS came out at +13.3 ps against release 2.0's +22.1 ps.

============================= ============ ============ ============
figure                        release 2.0  r23          r24
============================= ============ ============ ============
power on the workload at SS   64.14 mW     41.61 mW     41.62 mW
leakage                       1.81 mW      1.55 mW      1.58 mW
setup at SS                   +22.1 ps     +13.9 ps     +13.3 ps
hold at FF, func and shift    +2.3 ps      +3.8 ps      +1.2 ps
placed cells                  72,399       66,350       65,788
============================= ============ ============ ============

Setup
-----

This layout's routed design had +4.8 ps of setup in the flow's own timing before the leakage stage
(r22's: +16.0 ps). The flow's repairs only mend paths that fail, and the new netlist placed so that
its worst paths run from the tree walker's late leaves into the mixing layer's early branch, 44 ps
apart:

::

   startpoint  u_tree_walker.commit_q$_DFF_P_       clock at 272.0 ps
   endpoint    u_mix_layer.stage_q[81]$_DFF_P_      clock at 228.5 ps (next cycle)
   slack       13.3 ps

The leakage stage swapped no cell of that path, since its slack was under the margin. Sign-off read
the routed layouts of r22 and r24 7 to 9 ps better than the flow did. The level's setup repairs in the
clock repair stage and on the routed design now aim 20 ps above the requirement
(``setup_margin`` in the flow's level table). In a trial build the flow then reached +27.9 ps after
the repair on the routed design and +26.0 ps after leakage recovery, with 1,167 hold buffers.

Hold
----

The worst hold path at FF, in both modes, runs from ``s_leaf_tdata[60]`` into the leaf stream's
skid buffer, the class of release 2.0's worst hold path. It has +1.2 ps, against +3.8 ps in r23 and
+2.3 ps in release 2.0.

Own checks
----------

The setup margin was committed while the run's own checks were starting, and make rebuilt the
layout from detailed placement on for them, so the own checks of this run judged the layout of the
next sign-off run r25 rather than r24's. The four-state check no longer found any gate enable
unknown after the first edge, and the clock check found an arrival at every clock pin in both modes.
Their figures are given with r25.
