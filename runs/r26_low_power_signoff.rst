r26 Release 2.1, recorded figures, own checks and power by measure
==================================================================

The flow rebuilt release 2.1's leakage stage, fill and GDS at commit 5020e26, which leaves the cells
on port paths out of the stage. Three runs then judged that final layout:

* ``signoff run signoff/seosan_mtb_low_power.toml --only slack`` (setup +29.2 ps at SS),
* ``signoff run ... --only bench,size,placement,routing,power,slack,constrained,exceptions --record``
  (SIGNOFF PARTIAL, 8 of 8 checks passed, 19 minutes), whose 14 figures are release 2.1's rows in
  ``runs/signoff.csv`` (commit 5541fe6),
* ``make low-power-own-checks``: 8 of 8 passed.

The other checks of the sign-off command ran on the earlier layouts of r23 and r24 and run on this
layout in r27, the release run.

Figures
-------

================================== ============ ============== ==========================
figure                             release 2.0  release 2.1    source
================================== ============ ============== ==========================
power on the workload at SS        64.14 mW     41.75 mW       sign-off power
setup at SS, func                  +22.1 ps     +29.2 ps       sign-off slack
hold at FF, func and shift         +2.3 ps      +3.8 ps        sign-off slack
``clk`` insertion, skew at SS      260.8, 19.2  275.1, 29.9 ps clock check
``clk_lite`` insertion, skew, SS   287.7, 4.6   280.4, 5.0 ps  clock check
SLVT share                         14.82%       6.86%          SLVT check
utilization, floorplan and final   47.97, 56.61 47.72, 56.51%  utilization check
scan chains                        649 to 650   649 to 650     scan check
four-state check                   all passed   150 passed     own check
synthesized cells                  62,818       58,388         sign-off size
standard-cell area, routed         10,447 um^2  9,971 um^2     sign-off placement
die                                28,264.3     27,442.3 um^2  sign-off placement
================================== ============ ============== ==========================

The four-state check watched all 138 gates, and each enable was known from the second clock edge.
The clock check found an arrival at every one of the 10,392 clock pins in both modes.

Power by measure
----------------

``make low-power-power-breakdown BREAKDOWN_SIGNOFF=build/signoff/lp_record`` split the recorded run's
power by unit in the same way as r21 did for release 2.0. Each measure is read at the units it acts
on. The lane and the power units also changed by the wider tree and the leakage stage, so the rows
are not pure.

=================================== ============ ============ ==========
measure, where it acts              release 2.0  release 2.1  change
=================================== ============ ============ ==========
SRAM clock gates, the seven SRAMs   38.41        20.85        -17.56
thread-word gates, power units      7.93         6.09         -1.84
state and capture words, lane       6.32         5.42         -0.90
staging words, constants store      0.67         0.36         -0.31
clock tree (436, then 614 buffers)  3.98         2.71         -1.27
other repair buffers                3.48         3.10         -0.38
everything else                     3.35         3.22         -0.13
total                               64.14        41.75        -22.39
=================================== ============ ============ ==========

Figures are in mW at SS on the workload. Leakage is part of each row. It fell from 1.81 to 1.60 mW
for the whole block, of which 0.90 mW is the SRAMs' own, and the leakage stage alone took the
standard cells' leakage at SS from 0.935 to 0.660 mW in the flow's own report. The SRAMs' Liberty views draw 4.85 mW, against 22.41 mW in release 2.0, because their clock
pins now toggle only when the macro is accessed or in reset; the constants memory, read in 86% of
cycles, keeps 2.60 mW of it.

Hold buffers
------------

============================ ============ ============
cause                        release 2.0  release 2.1
============================ ============ ============
scan hops                    1,528        343
leaf-stream inputs           394          390
other ports                  45           52
SRAM inputs                  196          373
other D pins                 1            9
total                        2,164        1,167
============================ ============ ============

The scan order keeps 9,239 of the 10,385 scan inputs fed from a register under the same gate, and
only 252 hops across gates needed a hold buffer. The SRAM inputs need more buffers than in release
2.0, since each macro's clock now passes its own gate.
