r14 Whole sign-off run from a clean checkout
============================================

``make signoff SIGNOFF_OPTIONS=--record`` ran in a fresh clone of commit 6cd2875 with an empty build
folder. It synthesized the RTL, ran every layout stage through the ECO stage, fill and the GDS
merge, built the hand-off views, ran the sign-off command with every check in both modes, then the
project's own checks and the worst-path summary. It took 56 minutes on 15 cores with the layout
tool at 8 threads and the sign-off command at ``-j 8``. ``signoff.csv`` was written by this run.

The sign-off command ended with SIGNOFF PASS: 27 checks passed, none failed, and 7 had nothing to
judge, each with its reason (``r14_signoff.txt``). The lock check found no locked limits beside the
clone, so it compared nothing in this run. A lock check alone (``--only lock``) in the working copy
of the same commit, which has them beside it, passed 2 of 2, and the whole run from a clean clone
beside them is repeated for the release (r15). The antenna check is N/A because the kit has no antenna rules, levels because no macro is a hardened
block, and record because the run wrote the figures instead of comparing them.

All eight own checks passed (``r14_own_checks.txt``): floorplan, clock figures in both modes at SS,
TT and FF, scan shift through all 16 chains, the four-state check after reset, SLVT share,
utilization, bands and the hand-off views.

Flow
----

================================ =======================================================
stage                            result
================================ =======================================================
synthesis                        58,223 cells, 9,194 registers, 16,928.8 um^2 with macros
floorplan                        fixed outline, starting utilization 48.33%
global route                     0 gcell edges over capacity
detailed route                   0 violations; setup +12.3 ps (SS), hold -9.7 ps (FF)
ECO stage                        89 cells added, 1 resized, 180 nets routed again, no
                                 overflow, 0 violations; hold +5.1 ps (FF)
final                            66,885 standard cells, 9,471.3 um^2, 56.89% of the
                                 free core area
================================ =======================================================

Sign-off figures
----------------

============================== ============================================
figure                         value
============================== ============================================
setup slack, func, SS          +22.1 ps
setup slack, func, TT and FF   +165.4 ps, +224.1 ps
hold slack, func and shift, FF +3.7 ps
hold slack, func, SS and TT    +4.0 ps, +8.2 ps
setup slack, shift, SS         +4,905.2 ps
port skew                      10.7 ps
power, workload, SS            58.1 mW (1.7 mW leakage), an estimate
static IR drop                 0.73% (4.6 mV), an estimate
routing and DRC                0 violations, 52,426 stock markers not judged
coverage                       100% of lines, 99.7% of branches
mutants                        27 of 30 (90%), 20 of 20 in control logic
bench throughput               210 cycles per compression, 53,550 per root
============================== ============================================

Power and IR rest on the typical-only SRAM views. The IR drop rose from r03's 0.41% because the
M6 straps are now 8.64 um apart (r04).

Worst paths
-----------

``r14_worst_paths.txt`` lists the five worst setup paths at SS in each mode and the five worst hold
paths at FF, from the sign-off command's reports.

* Setup in ``func``: four of five are mixing-layer paths, from the mixing layer's constant select or
  the walker's commit register into ``stage_q`` and ``out_q`` (+22.1 to +24.1 ps), and one is a
  multiplier tree of the quadratic lane (+25.5 ps).
* Setup in ``shift``: the ``scan_en`` port into scan enables, with about 4.9 ns to spare.
* Hold at FF, both modes: scan-chain hops from a flop's output into the next scan input, +3.7 to
  +4.5 ps.
* The final netlist holds 2,080 hold buffers, 20 of them on SRAM pins.

The worst class is the mixing layer, whose second stage adds every word into every other word. The
next step there would be to start its sum from ``stage_q`` one stage earlier, which moves the
constant select and the walker's commit off the path, or to duplicate ``commit_q`` for each band
so that its fanout leaves the critical path. For hold, the scan hops could get a delay cell in the
stitching instead of a buffer chain from repair. Neither was tried, since both classes meet.

Clocks
------

Insertion delay is the late arrival at the clock pins of the registers and SRAMs, from
``make clock-check``. The ``clk_lite`` divider is clocked from the root net beside the pin and is
given apart.

============ ====== ====== ======== ======== ======== ======= ======== ===================
clock        mode   corner minimum  mean     maximum  skew    divider  skew with divider
============ ====== ====== ======== ======== ======== ======= ======== ===================
``clk``      func   SS     235.4    247.9    257.0    21.5    39.3     217.7
``clk``      func   TT     174.5    183.7    193.3    18.8    28.9     164.4
``clk``      func   FF     139.3    147.5    157.2    17.9    22.8     134.3
``clk_lite`` func   SS     262.4    263.7    264.6    2.2
``clk_lite`` func   TT     184.5    185.8    186.6    2.0
``clk_lite`` func   FF     139.6    140.9    141.7    2.0
``clk``      shift  SS     235.4    247.9    257.0    21.5    39.3     217.7
``clk``      shift  TT     174.5    183.7    193.3    18.8    28.9     164.4
``clk``      shift  FF     139.3    147.5    157.2    17.9    22.8     134.3
============ ====== ====== ======== ======== ======== ======= ======== ===================

All figures are in ps. In ``func``, ``clk`` covers 9,117 sinks (registers and the seven SRAMs) and
``clk_lite`` the 83 registers of the register file. In ``shift`` the register file is clocked from
``clk``, so ``clk`` covers 9,200 sinks, whose spread equals that of the ``func`` sinks. The
specification's targets (350 ps and 80 ps for ``clk``, 420 ps and 80 ps for ``clk_lite``, at SS)
are met over these sinks. The divider register is not a sink of the balanced tree: it makes
``clk_lite`` and samples ``clk_lite_phase`` about 209 ps before the mean arrival at SS, which the
integration notes give the top.
