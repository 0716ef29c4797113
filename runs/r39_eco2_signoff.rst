r39 Release 2.4, recorded sign-off and own checks
=================================================

``make eco2-signoff SIGNOFF_OPTIONS=--record`` judged the final layout of release 2.4, made by the
flow of commit 13d1fea from the deterministic map with the six fixed assignments of r37, with every
check of the sign-off command, then the project's own checks, the worst paths and the two-step
equivalence proof. The command ended with SIGNOFF PASS: 29 checks passed, and antenna, rebuilt,
levels, faults and, in a recording run, record had nothing to judge. It wrote the level's rows of
``signoff.csv``. The own checks passed 11 of 11, and both proofs ended EQUIVALENT. The run took 47
minutes beside the first hour of r40.

Figures
-------

============================== ============== ============== ==============================
figure                         release 2.3    release 2.4    source
============================== ============== ============== ==============================
setup at SS, func              +23.9 ps       +9.4 ps        sign-off slack
setup at SS, the flow's timing                -7.6 ps        ECO stage, ``rdata_q[10]``
hold at FF, func / shift       +2.2 / +2.3 ps +2.2 / +2.3 ps sign-off slack
power on the workload at SS    44.72 mW       44.72 mW       sign-off power (goal 44.85)
static IR drop                 0.81%          0.81%          sign-off ir
``clk`` insertion, skew at SS  273.7, 42.7 ps 273.7, 42.7 ps clock check (limits 350, 80)
``clk_lite`` insertion, skew   320.5, 2.7 ps  321.6, 2.8 ps  clock check (limits 420, 80)
divider offset at SS           220.5 ps       220.6 ps       clock check, mean less divider
cells added, removed, moved,                  0, 0, 0, 0     sign-off frozen and goals
resized
nets rerouted                                 91             sign-off frozen
spares used                                   6 flops, 47    ECO map check, spare check
                                              gates, 2
                                              buffers
SLVT share                     9.96%          9.96%          SLVT check
utilization, final             59.03%         59.03%         utilization check
mutants caught                 28 of 30       28 of 30       sign-off mutants
============================== ============== ============== ==============================

The worst setup path at SS runs from a slot pointer through the state store's subtractor and the
PEAK comparison and multiplexer into the read-data register ``rdata_q[10]`` on ``clk_lite``. The
layout tool's timing in the ECO stage reads it 17 ps worse than the sign-off. The next path is
``rdata_q[9]``'s (+14.0 ps), then release 2.3's SRAM read (+23.9 ps). Hold at FF is release 2.3's:
the leaf-stream input ``s_leaf_tdata[4]`` (+2.2 ps) and a scan hop between two spare flops
(+2.3 ps). The
mean arrival of ``clk_lite`` moved 1.0 ps later at SS, while ``clk`` kept release 2.3's figures to
0.1 ps. No clock net was routed again. The rerouted nets beside the clock nets changed their
coupling, and the extracted capacitance of 64 of the 596 clock nets, the root of ``clk_lite`` among
them, changed by 1.9 fF in all.

Layers
------

``scripts/def_layers.py`` compared the routing of release 2.3's and release 2.4's final DEFs. Every
layer from M2 to M7 and every via layer from V1 to V6 changed: 91 nets on M2 down to 31 on M6 and 8
on M7 (7 with shapes added), and 88 nets on V1 down to 31 on V5 and 8 on V6. The 91 nets are 25 of
the traced nets, 11 tie nets, the six PEAK flops' outputs and 49 new nets. The stage routes every
traced net again, so the eight address nets of bits 11:4, which the change does not connect, were
routed again too; the AXI4-Lite read-address figures of the timing model moved with them. The flow guided the
touched nets below M6, and the detailed router still used M6 and M7 where the lower layers were
full (r37), so the change does not leave the upper metal masks as they were. M1, the base layers
and the power grid are unchanged.

Own checks
----------

================= ===========================================================================
check             result
================= ===========================================================================
floorplan         against release 2.3's floorplan, every scan flop on ``scan_en`` and on a chain
clock             SS, TT and FF in both modes, 13 items each session
scan              26 items, 16 chains of 664 or 665 flops, the six PEAK flops on theirs
four-state        152 items, PEAK and its next state known after reset
SLVT              9.96%, limit 28%
utilization       59.03% final, 251.1 um2 of spares
band              1,877 items
views             as release 2.3's, read back
spare             26 items, the 55 used spares apart; reach of the free spares reported
abstract          outline, 686 pins and 26 obstruction lines as release 2.3's
ECO map           13 items, 6 registers of 8, 49 gates of 60 (2 hold buffers)
================= ===========================================================================

With the used spares taken, some sites lie more than 20 um from a free spare of four types:
35,369 from an AND2 (at most 37.9 um), 19,465 from an OR2 (28.9 um), 10,483 from an OAI22
(30.2 um) and 38 from a MAJ (20.9 um), all near the register file and the state store. The 20 um
rule is one of release 2.3's base, and the spare check reports these figures.
