r33 Release 2.3, spare clusters, first layout and sign-off
=========================================================

Release 2.3 is release 2.2 with spare-cell clusters in its base layers. ``make spares-place`` and
then ``make spares-signoff`` built the level from release 2.2's tree and synthesis and judged the
final layout with every check of the sign-off command and then the project's own checks (flow at
commit 06f6232 with the spare insertion, committed unchanged as 2e3d281 to e06f1ed). The command
ended with SIGNOFF FAIL on the record check alone, which had no rows of the level yet. The other
29 checks passed, and the own checks passed 10 of 10.

Netlist and floorplan
---------------------

The settings change made release 2.2's synthesis run again. Its netlist and register list came out
byte-identical to those of r29 (57,425 cells, 10,416 registers), and the level reads them through a
link. With release 2.2's outline in the level's entry, the floorplan, power grid, scan swap and
slice stages wrote DEFs byte-identical to release 2.2's, and the sign-off's frozen check found the
ports, pins, pin order and outline of release 2.2's final layout.

Spare insertion
---------------

``flow/spares.tcl`` ran after global placement and before the chains were stitched::

   spare clusters: 106 (75 on the grid, 21 over the dense units, 10 added for reach)
   spare box u_tree_walker: 105.1 1.8 122.3 18.8
   spare box u_node_out: 174.4 8.6 188.5 69.7
   spare cells: 106 clusters, 1590 gates, 212 flops, 106 tie cells
   scan chains: 16, 10628 flops, 664 to 665 each

A first trial on release 2.2's placement put the dense boxes between the 20% and 80% quantiles of
each unit's cells, which gave the node stream a box of 56 x 69 um and 141 clusters in all. With the
middle half of the cells widened by a quarter pitch the count fell to 106, against about 80 in the
plan, because the grid alone puts 75 clusters on the standard-cell area. Legalization moved no
spare cell more than 2.3 um.

Flow
----

================== ==================== ==================== =========================
stage              release 2.2 (r29)    release 2.3          measure
================== ==================== ==================== =========================
global placement   -147.2 ps            -165.7 ps            setup WNS, before repair
detailed placement +25.4 ps, 18,814 um2 +20.7 ps, 19,101 um2 setup WNS, design area
clock repair       +3.6 / +4.7 ps       +0.9 / +4.7 ps       setup SS / hold FF
global route       +8.2 / -9.4 ps       +7.8 / -5.7 ps       setup SS / hold FF
detailed route     +21.7 / -3.0 ps      +24.6 / -4.2 ps      setup SS / hold FF
ECO                38 hold buffers      57 hold buffers      hold FF +5.1 / +5.2 ps
leakage recovery   +21.8 / +5.1 ps      +24.6 / +5.1 ps      setup SS / hold FF
================== ==================== ==================== =========================

Global routing ended without overflow, and detailed routing and the ECO left no violation. The tree
builder reported a latency of 248.6 to 269.6 ps on ``clk`` with 20.9 ps of skew.

Sign-off
--------

============================== ============== ============== ==============================
figure                         release 2.2    release 2.3    source
============================== ============== ============== ==============================
setup at SS, func              +26.1 ps       +27.3 ps       sign-off slack
hold at FF, func               +2.6 ps        +3.0 ps        sign-off slack
power on the workload at SS    43.77 mW       44.37 mW       sign-off power (goal 44.85)
static IR drop                 0.80%          0.80% (5.1 mV) sign-off ir
``clk`` insertion, skew at SS  271.8, 26.0 ps 283.1, 34.8 ps clock check
``clk_lite`` insertion, skew   284.5, 10.1 ps 289.5, 13.5 ps clock check
SLVT share                     9.02%          8.17%          SLVT check
utilization, floorplan, final  47.82, 56.86%  47.82, 58.42%  utilization check
spare cells' area              none           244.2 um2      utilization check (1.39 points)
scan chains                    16 of 651      16 of 664-665  scan check
placed cells                   66,104         68,253         sign-off placement
standard-cell area, routed     9,974 um^2     10,248 um^2    sign-off placement
mutants caught                 28 of 30       28 of 30       sign-off mutants
============================== ============== ============== ==============================

The worst setup path at SS is a power unit's multiplier tree (+27.3 ps), and the worst hold path at
FF a leaf-stream input (+3.0 ps); the hop between the two flops of spare cluster 52 is the fourth
worst hold path (+4.5 ps). The record check reported an error::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for seosan_mtb_spares: run once with --record, and commit it

Own checks
----------

All ten passed: the floorplan check (44 items, every scan flop on ``scan_en`` and on a chain), the
clock check at SS, TT and FF over 10,545 sinks of ``clk`` in ``func`` and 10,634 in ``shift``, the
scan check, the four-state check (150 items, 138 gates), the SLVT share, utilization, the band
check (1,877 items), the views check, the spare check (22 items) and the abstract against release
2.2's (outline, 686 pins and 26 obstruction lines equal). The spare check read::

   ok   coverage_flop            all 1107724 sites within 20.0 um of one of 212
   ok   flop_clock               206 on clk, 6 on clk_lite, through buffers alone
   ok   flop_chains              16 chains of 664 to 665 flops, spares on each 24/20/0/0/20/0/12/12/0/20/0/26/2/20/1/55

Its eight broken cases each failed the item that they name, among them the layout with every
cluster of a 30 um square of the datapath removed (``FAIL coverage_flop 11145 of 1107724 sites
farther than 20.0 um from every flop spare``). The power breakdown gives the spares 0.639 mW: the
spare flops with their clock pins 0.263 mW, the gates' leakage 0.016 mW and their share of the
clock tree 0.360 mW. Release 2.3 draws 0.60 mW more than release 2.2.
