r35 Release 2.3, recorded sign-off and own checks
=================================================

``make spares-signoff SIGNOFF_OPTIONS=--record`` judged the final layout of r34 (commit c01c6b1)
with every check of the sign-off command and then the project's own checks. The command ended with
SIGNOFF PASS: 29 checks passed, and antenna (no rules in the kit), rebuilt, levels, faults and, in
a recording run, record had nothing to judge. It wrote the level's rows of ``signoff.csv``. The own
checks passed 10 of 10. The run took 54 minutes.

Figures
-------

============================== ============== ============== ==============================
figure                         release 2.2    release 2.3    source
============================== ============== ============== ==============================
setup at SS, func              +26.1 ps       +23.9 ps       sign-off slack
hold at FF, func / shift       +2.6 / +2.6 ps +2.2 / +2.3 ps sign-off slack
power on the workload at SS    43.77 mW       44.72 mW       sign-off power (goal 44.85)
static IR drop                 0.80%          0.81% (5.1 mV) sign-off ir
``clk`` insertion, skew at SS  271.8, 26.0 ps 273.7, 42.7 ps clock check (limits 350, 80)
``clk_lite`` insertion, skew   284.5, 10.1 ps 320.5, 2.7 ps  clock check (limits 420, 80)
divider offset at SS           219.1 ps       220.5 ps       clock check, mean less divider
SLVT share                     9.02%          9.96%          SLVT check
utilization, floorplan, final  47.82, 56.86%  47.82, 59.03%  utilization check
spare cells' area              none           251.1 um2      1.43 points of the free area
scan chains                    16 of 651      16 of 664-665  scan check
synthesized, placed cells      57,418, 66,104 57,418, 69,310 sign-off size and placement
hold buffers                   888            1,144          worst paths
mutants caught                 28 of 30       28 of 30       sign-off mutants
============================== ============== ============== ==============================

``clk`` reaches 10,547 sinks in ``func`` and 10,640 in ``shift``, 208 spare flops among them, and
``clk_lite`` 93 sinks, ten spare flops among them. The earliest ``clk`` sink at SS is a spare flop
(230.9 ps), so the skew grew from the 34.8 ps of r33 to 42.7 ps. The spares hang on the root of
the ungated tree, where no gate delays them.

The worst setup paths at SS are state bank 0's reads into the mixing layer's digest register
(+23.9 ps), ahead of ``m_node_tready`` into the node stream's clock gate (+26.2 ps). The worst hold
path at FF is the leaf stream's input ``s_leaf_tdata[4]`` (+2.2 ps), and in ``shift`` a scan hop
between two spare flops, ``spare_c54_flop_1`` to ``spare_c47_flop_1`` (+2.3 ps).

Power
-----

The power goal holds by 0.13 mW. Release 2.3 draws 0.95 mW more than release 2.2, and the power
breakdown gives the spares 0.692 mW of it::

   part                              cells  internal  switching  leakage  total
   spare flops, clock pins included    218     0.264      0.000    0.005  0.268
   spare gates                       1,635     0.000      0.000    0.016  0.016
   tie-low cells                       109     0.000      0.000    0.000  0.000
   their share of the clock tree        81     0.191      0.215    0.001  0.408
   spares in all                     2,043     0.455      0.215    0.022  0.692

The rest, about 0.26 mW, lies outside the spares. The layout of r33, placed at a routability target
of 0.85 with 106 clusters, drew 44.37 mW with 652,145 um of wire, and this one 660,723 um, so the
placement spread from 0.80 costs about 0.3 mW in the cells and wires that were there before. The goal did not bind, so every
cluster keeps its two flops (DR-40).

Own checks
----------

All ten passed: the floorplan check, the clock check at SS, TT and FF in both modes, the scan check
(26 items, every chain shifts in its recorded order), the four-state check (150 items), the SLVT
share, utilization (11 items), the band check (1,877 items), the views check (model optimistic by
at most 0.8 ps at SS and 0.2 ps at FF, both on ``scan_in[8]`` hold), the spare check (22 items) and
the abstract against release 2.2's (outline, 686 pins and 26 obstruction lines equal). The spare
check read::

   ok   clusters                 109 clusters, 1962 spare cells
   ok   coverage_flop            all 1107724 sites within 20.0 um of one of 218
   ok   flop_clock               208 on clk, 10 on clk_lite (at least 10), through buffers alone
   ok   flop_chains              16 chains of 664 to 665 flops, spares on each 24/11/9/0/21/1/12/12/0/20/4/24/4/20/3/53

The insertion had placed 75 clusters on the grid, 24 over the dense units and 10 for reach. The
equivalence proof of the placed netlist (``make spares-equivalence``) passed with the spares in
it, and the sign-off's equivalence check passed on the final netlist.
