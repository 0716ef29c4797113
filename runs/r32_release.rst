r32 Whole sign-off of releases 1.0, 1.1, 2.0, 2.1 and 2.2 from a fresh clone, with the release bars
======================================================================================================

``make signoff SIGNOFF_OPTIONS=--release`` ran in a fresh clone of commit 75aa3d0, with an empty
build folder and the locked limits beside the clone. It rebuilt release 1.0 from synthesis to GDS
and signed it off, built release 1.1 by the ECO stage on that database, and then built the patched
copies of releases 2.0, 2.1 and 2.2 and ran their whole flows, each level with its views, sign-off,
own checks and worst paths. Every sign-off run applied the release bars and compared its figures
with ``signoff.csv`` (r14 for 1.0, r16 for 1.1, r19 for 2.0, r26 for 2.1 and r31 for 2.2). The
whole run took 185 minutes on 15 cores, beside a continuous-integration run in its first 11
minutes, and ended with exit code 0.

All five configurations ended with SIGNOFF PASS (``r32_release.txt``):

========================== ====== ======================================= ==========================
configuration              passed record, lock, goals                     own checks
========================== ====== ======================================= ==========================
``seosan_mtb``             29     all passed, 16 record items              8 of 8
``seosan_mtb_eco1``        30     all passed, frozen too                  9 of 9, equivalence proved
``seosan_mtb_three_units`` 29     all passed, 16 record items              8 of 8
``seosan_mtb_low_power``   29     all passed, 16 record items              8 of 8
``seosan_mtb_fast``        29     all passed, 16 record items              8 of 8
========================== ====== ======================================= ==========================

Frozen, antenna, rebuilt, levels and faults had nothing to judge for releases 1.0, 2.0, 2.1 and
2.2, each with its reason, and antenna, rebuilt, levels and faults for release 1.1.

The final DEF of every level is byte-identical to the one in the working build folder: release
2.2's is r29's, release 2.1's was rebuilt after the flow's changes for release 2.2 and equals r27's,
and releases 1.0, 1.1 and 2.0 are those built before.

================================ ============ ============ ============ ============ ============
figure                           1.0          1.1          2.0          2.1          2.2
================================ ============ ============ ============ ============ ============
clock                            889 ps       889 ps       889 ps       889 ps       833 ps
setup at SS                      +22.1 ps     +22.1 ps     +22.1 ps     +29.2 ps     +26.1 ps
hold at FF                       +3.7 ps      +3.7 ps      +2.3 ps      +3.8 ps      +2.6 ps
power on the workload at SS      58.08 mW     58.08 mW     64.14 mW     41.75 mW     43.77 mW
static IR drop                   0.73%        0.73%        0.91%        0.78%        0.80%
mutants caught                   27 of 30     27 of 30     28 of 30     28 of 30     28 of 30
line and branch coverage         100, 99.7%   100, 99.7%   99.8, 99.4%  99.8, 99.3%  99.8, 99.3%
synthesized cells                58,216       57,586       62,818       58,388       57,418
placed cells                     66,885       66,922       72,399       66,285       66,104
hold buffers                     2,080        2,080        2,164        1,167        888
================================ ============ ============ ============ ============ ============

Release 2.2 passed its power goal (43.77 mW, at most 44.85), its die-area goal (27,336.5 um^2, at
most 27,337), its throughput goals (140 and 35,700 cycles) and the period of 833 ps, and release
2.1 its goals with the die-area goal now in the locked limits. Release 2.2's mutant survivors are
release 2.1's two. Its own checks gave the figures of r30 and r31: ``clk`` 271.8 ps and 26.0 ps of
skew at SS, SLVT 9.02%, utilization 47.82% at the floorplan, 1,877 band items, 16 chains of 651
flops, 150 items of the four-state check with all 138 gates, and the views read back.
