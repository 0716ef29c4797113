r27 Whole sign-off of releases 1.0, 1.1, 2.0 and 2.1 from a fresh clone, with the release bars
===============================================================================================

``make signoff SIGNOFF_OPTIONS=--release`` ran in a fresh clone of commit 5541fe6, with an empty
build folder and the locked limits beside the clone. It rebuilt release 1.0 from synthesis to GDS,
signed it off and ran its own checks and worst paths. It then built release 1.1 by the ECO stage
on that database, built the patched copy of release 2.0 and ran its whole flow, and last built the
patched copy of release 2.1 and ran its whole flow with the leakage stage, each with its views,
sign-off, own checks and worst paths. Every sign-off run applied the release bars and compared its
figures with ``signoff.csv`` (r14 for 1.0, r16 for 1.1, r19 for 2.0 and r26 for 2.1). The whole
run took 146 minutes on 15 cores and ended with exit code 0.

All four configurations ended with SIGNOFF PASS (``r27_release.txt``):

========================== ====== ======================================= ==========================
configuration              passed record, lock, goals                     own checks
========================== ====== ======================================= ==========================
``seosan_mtb``             29     all passed, 16 recorded figures equal   8 of 8
``seosan_mtb_eco1``        30     all passed, frozen too                  9 of 9, equivalence proved
``seosan_mtb_three_units`` 29     all passed, 16 recorded figures equal   8 of 8
``seosan_mtb_low_power``   29     all passed, 16 recorded figures equal   8 of 8
========================== ====== ======================================= ==========================

Frozen, antenna, rebuilt, levels and faults had nothing to judge for releases 1.0, 2.0 and 2.1,
each with its reason, and antenna, rebuilt, levels and faults for release 1.1. The ECO stage
reported the same change as in r16 (37 cells added, none removed, resized or moved, 89 nets routed
again).

The final DEF of every level is byte-identical to the one in the working build folder. For
releases 1.0, 1.1 and 2.0 those were built before release 2.1 was begun, so the flow's changes
since (the level table's new entries, the scan order and gate placement of fine-grained levels, the
setup margin, the leakage stage and the route report's removal) leave them as they were. Release
2.1's is r26's.

================================ ============ ============ ============ ============
figure                           1.0          1.1          2.0          2.1
================================ ============ ============ ============ ============
setup at SS                      +22.1 ps     +22.1 ps     +22.1 ps     +29.2 ps
hold at FF                       +3.7 ps      +3.7 ps      +2.3 ps      +3.8 ps
power on the workload at SS      58.08 mW     58.08 mW     64.14 mW     41.75 mW
static IR drop                   0.73%        0.73%        0.91%        0.78%
mutants caught                   27 of 30     27 of 30     28 of 30     28 of 30
line and branch coverage         100, 99.7%   100, 99.7%   99.8, 99.4%  99.8, 99.3%
synthesized cells                58,216       57,586       62,818       58,388
placed cells                     66,885       66,922       72,399       66,285
hold buffers                     2,080        2,080        2,164        1,167
================================ ============ ============ ============ ============

Release 2.1 passed its power goal (41.746 mW, at most 57.69), its die-area goal (27,442 um^2, at
most 27,443) and its throughput goals (140 and 35,700 cycles), and release 2.0 its die-area goal
from the locked limits (28,264 um^2, at most 28,265). Release 2.1's mutant survivors are release
2.0's two; none is a gate enable. Its own checks gave the figures of r26: ``clk`` 275.1 ps and
29.9 ps of skew at SS, SLVT 6.86%, utilization 47.72% at the floorplan, 1,877 band items, 16 chains
of 649 to 650 flops, 150 items of the four-state check with all 138 gates.
