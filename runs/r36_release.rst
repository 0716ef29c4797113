r36 Whole sign-off of releases 1.0 to 2.3 from a fresh clone, with the release bars
====================================================================================

``make signoff SIGNOFF_OPTIONS=--release`` ran in a fresh clone of commit 0a32f65, with an empty
build folder and the locked limits beside the clone. It rebuilt release 1.0 from synthesis to GDS
and signed it off, and then ran the later levels in two lanes side by side: release 1.1 (the ECO on
release 1.0's layout), 2.0 and 2.1 in one, and release 2.2 and 2.3 in the other, each level with its
flow, views, sign-off, own checks and worst paths. Every sign-off run applied the release bars and
compared its figures with ``signoff.csv``. While the run was signing off release 1.1, the flows and
views of releases 2.0 and 2.1 were built in the same clone by ``make three-units-views`` and
``make low-power-views``, so that the run found them up to date; their stamps hash the same inputs
as the run's own rules. The whole run took 184 minutes on 15 cores, and make reported no error.

All six configurations ended with SIGNOFF PASS (``r36_release.txt``):

============================ ====== ======================================= ==========================
configuration                passed record, lock, goals                     own checks
============================ ====== ======================================= ==========================
``seosan_mtb``               29     all passed, 16 record items             8 of 8
``seosan_mtb_eco1``          30     all passed, frozen too                  9 of 9, equivalence proved
``seosan_mtb_three_units``   29     all passed, 16 record items             8 of 8
``seosan_mtb_low_power``     29     all passed, 16 record items             8 of 8
``seosan_mtb_fast``          29     all passed, 16 record items             8 of 8
``seosan_mtb_spares``        30     all passed, frozen too                  10 of 10
============================ ====== ======================================= ==========================

Antenna, rebuilt, levels and faults had nothing to judge on every level, and frozen on releases
1.0, 2.0, 2.1 and 2.2. The final DEF of every level is byte-identical to the one in the working
build folder: release 2.3's is r34's, signed off in r35, and the other five are those of r32.

================================ ========== ========== ========== ========== ========== ==========
figure                           1.0        1.1        2.0        2.1        2.2        2.3
================================ ========== ========== ========== ========== ========== ==========
clock                            889 ps     889 ps     889 ps     889 ps     833 ps     833 ps
setup at SS                      +22.1 ps   +22.1 ps   +22.1 ps   +29.2 ps    +26.1 ps   +23.9 ps
hold at FF                       +3.7 ps    +3.7 ps    +2.3 ps    +3.8 ps     +2.6 ps    +2.2 ps
power on the workload at SS      58.08 mW   58.08 mW   64.14 mW   41.75 mW    43.77 mW   44.72 mW
static IR drop                   0.73%      0.73%      0.91%      0.78%       0.80%      0.81%
placed cells                     66,885     66,922     72,399     66,285    66,104     69,310
================================ ========== ========== ========== ========== ========== ==========

Release 2.3 passed its power goal (44.72 mW, at most 44.85), its die-area goal (27,336.5 um^2, at
most 27,337), its throughput goals (140 and 35,700 cycles) and its frozen check against release
2.2's final layout, and its own checks gave r35's figures: the spare check with 109 clusters and
every site within reach, the abstract equal to release 2.2's, 16 chains of 664 or 665 flops, and
the clock check's 273.7 ps and 42.7 ps of skew for ``clk`` at SS.

