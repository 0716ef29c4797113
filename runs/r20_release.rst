r20 Whole sign-off of releases 1.0, 1.1 and 2.0 from a fresh clone, with the release bars
==========================================================================================

``make signoff SIGNOFF_OPTIONS=--release`` ran in a fresh clone of commit c609e42, with an empty
build folder and the locked limits beside the clone. It rebuilt release 1.0 from synthesis to GDS,
signed it off and ran its own checks and worst paths. It then built release 1.1 by the ECO stage
on that database and judged it the same way with its equivalence proof. Last it built the patched
copy of the tree with three power units, ran the whole flow on it from synthesis to GDS, built
its views, signed it off and ran its own checks and worst paths. Every sign-off run applied the
release bars and compared its figures with ``signoff.csv`` (r14 for 1.0, r16 for 1.1, r19 for
2.0). The whole run took 101 minutes on 15 cores and ended with exit code 0.

All three configurations ended with SIGNOFF PASS (``r20_release.txt``):

========================== ====== ======================================= ==========================
configuration              passed record, lock, goals                     own checks
========================== ====== ======================================= ==========================
``seosan_mtb``             29     all passed, 16 recorded figures equal   8 of 8
``seosan_mtb_eco1``        30     all passed, frozen too                  9 of 9, equivalence proved
``seosan_mtb_three_units`` 29     all passed, 16 recorded figures equal   8 of 8
========================== ====== ======================================= ==========================

Frozen, antenna, rebuilt, levels and faults had nothing to judge for releases 1.0 and 2.0, each
with its reason, and antenna, rebuilt, levels and faults for release 1.1. The ECO stage reported
the same change as in r16 (37 cells added, none removed, resized or moved, 89 nets routed again).

Release 2.0's final DEF is byte-identical to that of r18 and r19, and its clock figures and worst
paths equal r19's. Release 1.0's figures equal r14's, now that the flow's settings hold the
outline of each level, and release 1.1's equal r16's.

============================ ==================== ==================== ====================
figure                       release 1.0          release 1.1          release 2.0
============================ ==================== ==================== ====================
setup, func, SS              +22.1 ps             +22.1 ps             +22.1 ps
hold, worst corner           +3.7 ps              +3.7 ps              +2.3 ps
synthesized cells            58,216               57,586               62,818
standard-cell area           9,471.3 um^2         9,474.8 um^2         10,447 um^2
die                          26,432 um^2          26,432 um^2          28,264 um^2
power on the workload, SS    58.1 mW              58.1 mW              64.1 mW
compression and root         210, 53,550 cycles   210, 53,550 cycles   140, 35,700 cycles
timed endpoints              48,817               48,817               54,775
============================ ==================== ==================== ====================

Not part of this run: continuous integration, which ran on commits ec5c364 and a1cff6d in 12 and
14 minutes with the release 2.0 step (6 steps passed each time).
