r34 Release 2.3, clusters on clk_lite and global routing
========================================================

The layout of r33 put three clusters, six flops, on ``clk_lite``: those whose centres lay in the
register file's box. ECO 2 may add up to eight registers in either clock domain, and a change of
the register file's read path would then find only six spare flops on its clock. The insertion now
gives ``clk_lite`` to the register file's clusters and to the clusters nearest its box until five
are on it (``spare_lite_clusters``), and the spare check fails with fewer than ten such flops (its
new case ``lite_flops_short``).

The flow then stopped at global routing, which ended one gcell edge over at (101.5, 70.7) um, in
the datapath within five microns of the grid cluster at (98.6, 68.6) um. r33's layout had passed with the
last edge cleared in the seventeenth extra iteration, so the datapath was already at its limit
there. Three changes were judged at global route, each from release 2.3's slice stage:

====================================== ======================= ============ ===============
change                                 setup at global route   hold at GR   overflow
====================================== ======================= ============ ===============
none (routability target 0.85)         not read                not read     1 edge
a site free on each side of a spare    not read                not read     5 edges
placement density 0.60 (from 0.62)     not read                not read     1 edge
routability target 0.80                +2.5 ps                 -9.2 ps      0
====================================== ======================= ============ ===============

The flow stops at an overflow before it writes the stage's timing, so only the last row has slacks.
With padding the
five edges lay at (82.1, 21.7), (114.6, 62.7), (114.6, 64.4), (103.7, 70.7) and (54.2, 65.0) um,
each within five microns of a grid cluster at (83.6, 23.6), (113.6, 68.6), (98.6, 68.6) or
(53.6, 68.6) um. The clusters come after global placement, which does not see them, so the cells
that legalization pushes aside crowd the rows beside each cluster, and padding makes each cluster
push further. A lower density target spreads cells evenly and left one edge. A routability target
of 0.80 inflates the cells in the crowded datapath earlier and left room beside the clusters, and
the level's entry now carries it.

The layout from 0.80 routed without a violation, and the flow's repairs gave setup +24.6 ps at SS
and hold +5.1 ps at FF after the leakage stage. Global placement gave different unit boxes, so the
insertion placed 109 clusters (1,962 cells, 218 flops, ten of them on ``clk_lite``). The spare
check passed all 22 items on the final layout, and each of its nine broken cases failed the item
that it names.

Release 2.2 keeps its target of 0.85, and its layout is unchanged.
