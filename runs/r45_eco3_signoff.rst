r45 Release 2.5, mapping without AND2 and OR2, recorded sign-off and own checks
================================================================================

The patch was mapped again with AND2 and OR2 kept out (``SPARE_AVOID``), the ECO stage made the
change again on release 2.4's rebuilt database, and ``make eco3-signoff SIGNOFF_OPTIONS=--record``
judged the final layout of release 2.5, built by the flow of commit 55c23c9 with the final
testbench of three abort cases, with every check of the sign-off command, then the project's own
checks, the worst paths and the two-step proof. The command ended with SIGNOFF PASS: 29 checks
passed, and antenna, rebuilt, levels, faults and, in a recording run, record had nothing to judge.
It wrote the level's rows of ``signoff.csv``. The own checks passed 11 of 11, and both proofs ended
EQUIVALENT. The run took 31 minutes.

Map and change
--------------

=============================== ================== ==================
figure                          r44 (AND2 allowed) r45
=============================== ================== ==================
gates                           30                 38
cells                           14 AND2, 8 NOR2,   16 NAND2, 10 INV,
                                2 AOI22, 2 OR2,    8 NOR2, 2 OAI22,
                                2 XNOR2, 2 INV     2 XOR2
wire, by the map's estimate     555 um             355 um
longest net, by the estimate    41.6 um            25.9 um
nets routed again               63                 65
changed ends, setup at SS       +104.5 ps          +76.5 ps
changed ends, hold at FF        +37.8 ps           +38.5 ps
sites beyond 20 um, free AND2   92,595             35,369
sites beyond 20 um, free NAND2  0                  3,532
=============================== ================== ==================

The slacks of the changed ends are the layout tool's routed timing in the ECO stage. The fifth-bit
registers took ``spare_c5_flop_1`` (context 0) and ``spare_c76_flop_1`` (context 1), both on scan
chain 11. The map check passed 14 items with 2 registers of 2 and 38 gates of 48, and its five
broken maps failed as they should. ``scripts/def_layers.py`` against release 2.4's final DEF found
66 nets changed on M2, 14 on M5, 6 on M6 and 1 on M7, and V1 to V6 changed with them.

Sign-off
--------

============================== ============== ============== ==============================
figure                         release 2.4    release 2.5    source
============================== ============== ============== ==============================
setup at SS, func              +9.4 ps        +9.4 ps        sign-off slack
hold at FF, func / shift       +2.2 / +2.3 ps +2.3 / +1.9 ps sign-off slack
power on the workload at SS    44.72 mW       44.72 mW       sign-off power (goal 44.85)
static IR drop                 0.81%          0.81%          sign-off ir
``clk`` insertion, skew at SS  273.7, 42.7 ps 273.7, 42.7 ps clock check (limits 350, 80)
``clk_lite`` insertion, skew   321.6, 2.8 ps  321.6, 2.8 ps  clock check (limits 420, 80)
cells added, removed, moved,   0, 0, 0, 0     0, 0, 0, 0     sign-off frozen and goals
resized
synthesized cells              57,684         57,685         sign-off size
lines, branches covered        99.8%, 99.3%   99.8%, 99.3%   sign-off coverage
mutants caught                 28 of 30       28 of 30       sign-off mutants
============================== ============== ============== ==============================

The worst setup path is release 2.4's, from the slot pointer into ``rdata_q[10]`` on ``clk_lite``.
Hold at FF in ``func`` is now a scan hop between two spare flops of release 2.3 (+2.3 ps), and the
leaf-stream input ``s_leaf_tdata[4]`` follows at +2.5 ps, while in ``shift`` that input reads
+1.9 ps. Its data and capture clock delays are release 2.4's to 0.1 ps (capture at 165.7 ps). The
sign-off times the input from the clock arrival of a register at the mean, which it chose otherwise
in each run: ``u_loader.load_q[86]`` (138.2 ps early arrival) in release 2.4's ``func`` and
``u_node_out.skid_words_q[194]`` (138.2 ps) in its ``shift``, ``u_mix_layer.stage_q[254]`` (138.5
ps) and ``g_power[0].u_power_unit.u_mod_mul.tree_rows_q[23]`` (137.9 ps) in release 2.5. The port's
hold therefore moves by -0.4 to +0.3 ps with no change in the layout. Why the choice moves was not
found.

The two surviving mutants are release 2.4's, an inverted bit of ``leaf_count_q``'s increment and
``test_mode`` stuck in a level buffer's enable (testbench notes, section Mutant survivors). The
testbench's twelve runs passed on the patched RTL and on the synthesized and final netlists from
four start states each, ``framing`` with its three abort cases among them.

The test against the fault
--------------------------

The final testbench was also built with Verilator on its own, once with release 2.4's RTL and once
with release 2.5's, and run with ``+test=framing +power_units=3 +period_ns=0.833``. On release
2.4's RTL it failed at its first abort case::

  BENCH FAIL framing cycle 115344 (96081.552 ns): subtree 2 took leaf 2 2091 cycles before the last node of aborted subtree 0

Run alone with ``+test=abort_in_flight +max_failures=200`` on release 2.4's RTL, all three cases
failed: subtrees 2, 5 and 8 each took their third leaf 2,091 cycles early, and each then sent nodes
outside the tree (level 2 index 64 to 70, level 3 index 32 to 34, level 4 index 16), 36 failures
in all. On release 2.5's RTL both runs printed BENCH PASS
(263,965 and 154,341 cycles).

With copies of both RTL trees whose top parameter ``POWER_UNITS`` was set to 2, and
``+test=framing +power_units=2 +period_ns=0.889``, release 2.4's failed in the same way ("subtree 2
took leaf 2 3133 cycles before the last node of aborted subtree 0", cycle 171,262) and release
2.5's passed (393,673 cycles).

Own checks
----------

=============== =========================================================================
check           result
=============== =========================================================================
floorplan       44 items
clock           SS, TT and FF in both modes, the figures of release 2.4
scan            26 items, 16 chains of 664 or 665 flops, each shifting its pattern in the
                recorded order
four-state      152 items
SLVT share      9.96%
utilization     47.82% at the floorplan, 59.03% routed
band            1,877 items
views           20 items, the model optimistic against the routed netlist by at most 0.7 ps
                at SS and 0.2 ps at FF (``scan_in[8]`` hold), as for release 2.4
spare           26 items, 95 map rows of both changes, 87 used gates and 8 used flops
abstract        outline, 686 pins and 26 obstruction lines as release 2.4's
ECO map         14 items
=============== =========================================================================

Not run: flat timing of a top with the block's views, as for every release.
