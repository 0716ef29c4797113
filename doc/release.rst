Seosan-MTB releases
===================

Release 2.5
-----------

Release 2.5 is release 2.4 with a fifth bit in each of the tree walker's two counts of compressions
in flight, made by ECO 3 in release 2.4's metal and via layers alone. The change reconnects 40 of the
spare cells that release 2.4 leaves free (two scan flops as the fifth-bit registers and 38 gates) and
routes again the 65 nets that it touches. Every cell and fill cell, the clock tree's cells and sinks,
the outline, pins, macros and power grid are release 2.4's, so a top takes release 2.5 in place of
release 2.4 at the same pins, with every view replaced. Ports, registers, ID and throughput are
release 2.4's, so software cannot tell the two releases apart by their registers.

Fault mended
~~~~~~~~~~~~

Releases 1.0 to 2.4 count each subtree's compressions in flight in four bits, while a subtree that
holds all 15 channels counts 16 for two cycles (*Seosan-MTB specification*, section Subtrees and
levels). If the subtree is aborted in those cycles, the walker frees its level-buffer half with 15
compressions in flight. Subtree n + 2 takes the half at once, its leaves are taken early, and the
finishes of subtree n count as its nodes, so nodes with wrong digests and nodes outside the tree
(level 2 index 64 and above) leave under subtree n + 2's tag, with no error flag. A source that
loses one TLAST, or ends a subtree cut short by ``rst_n`` with an early TLAST, can cause it.
Release 2.5 counts in five bits, and the half is freed only when the count is 0.

Contents
~~~~~~~~

=============================== =================================================================
item                            content
=============================== =================================================================
RTL and testbench               release 2.4's tree with ``eco/inflight.patch``, applied by make to a
                                copy under ``build/seosan_mtb_eco3/tree`` (``make eco3-tree``); the
                                patch changes the tree walker and the testbench, whose ``framing``
                                run ends with three subtrees aborted while they hold every channel,
                                and whose monitor holds every core access that a core reset
                                reaches to SLVERR (added after the release, r47)
netlist                         the patched tree's synthesis, the sign-off's reference netlist
change                          ``eco/inflight_logic.sv`` and ``eco/inflight_logic.sdc``, mapped
                                onto the spare types by synthesis; ``scripts/eco3_trace.py`` finds
                                its nets (``doc/eco3_nets.csv``), ``scripts/eco3_map.py`` assigns
                                spares that ``doc/eco2_map.csv`` does not name, and
                                ``flow/eco3.tcl`` makes the change on release 2.4's final database
ECO map                         ``doc/eco3_map.csv``, written by ``flow/eco3.tcl``
checks                          release 2.4's own checks, with the spare check taking the spares of
                                both ECOs apart, the ECO map check (``scripts/eco3_map_check.py``),
                                the abstract against release 2.4's, and the equivalence proof in
                                two steps
sign-off configuration          ``signoff/seosan_mtb_eco3.toml`` with the locked limits, release
                                2.4's base layers, clock tree, ports, pins, pin order and outline
                                frozen against its final layout, goals of 0 cells added, removed,
                                moved and resized, the power goal of 44.85 mW and the workload at
                                833 ps
make targets                    ``eco3.mk``: ``eco3-tree`` and ``eco3-NAME`` for every target NAME
                                of the flow and its checks, such as ``eco3-map-check``
run records                     ``runs/r44_eco3_first_signoff.rst``, ``runs/r45_eco3_signoff.rst``,
                                ``runs/r46_release.rst``, ``runs/r47_eco3_core_reset_monitor.rst``
=============================== =================================================================

Sign-off verdict
~~~~~~~~~~~~~~~~

Run r44 traced the change's nets, made a first mapping and signed it off with ``--record``
(SIGNOFF PASS, own checks 11 of 11, both proofs EQUIVALENT), but that mapping took 14 of the spare
AND2s, which each cluster holds once. Run r45 mapped the logic without AND2 and OR2 onto 38 gates,
made the change again and signed off the final layout with ``--record``: SIGNOFF PASS with 29 checks
passed, own checks 11 of 11 and both proofs EQUIVALENT. It wrote release 2.5's rows of
``runs/signoff.csv``: setup +9.4 ps at SS on release 2.4's PEAK path, hold +1.9 ps at FF on a
leaf-stream input in ``shift``, 44.72 mW on the workload against the goal of 44.85 mW (an estimate
on the typical-only SRAM views), IR drop 0.81%, 28 of 30 mutants and 20 of 20 in control logic
caught. The testbench's ``framing`` run with its three abort cases passed on the patched RTL and on
the synthesized and final netlists, and fails on release 2.4's RTL (r44, r45). Release 2.5 is commit
55c23c9.

Run r46, ``make signoff SIGNOFF_OPTIONS=--release`` in a fresh clone of commit 29d880c, which
changes documents and run records only after 55c23c9, rebuilt all eight levels in 168 minutes and
ended with SIGNOFF PASS on every one of them, with its record check at 16 of 16 items and all own
checks passing (8, 9, 8, 8, 8, 10, 11 and 11 for releases 1.0 to 2.5), and both steps of the proofs
of releases 2.4 and 2.5 EQUIVALENT. Release 2.5's final ECO map and final DEF are byte-identical to
r45's.

Run r47 judged release 2.5 with its testbench's core-access monitor, added after the release, which
holds every core access that a core reset reaches to SLVERR. The patch changes the testbench only,
so the RTL, netlists and layout are release 2.5's. ``make eco3-signoff`` ended with SIGNOFF PASS (30
checks, the testbench passing on the RTL and on both netlists, record 16 of 16), own checks 11 of 11
and both proofs EQUIVALENT. With the register file's clock enable changed to AND its request and
acknowledge terms, the run ``reset_core`` fails on two reads answered OKAY, where release 2.5's
testbench before the monitor passed all twelve runs.

Release 2.4
-----------

Release 2.4 is release 2.3 with the field PEAK in SLOTS (bits 13:8), the greatest number of
occupied state slots in any ``clk`` cycle since the last core reset, made by ECO 2 in release 2.3's
metal and via layers alone. The change reconnects 55 of release 2.3's spare cells (six scan flops
as the PEAK registers, 47 gates and two hold buffers) and routes again the 91 nets that it touches.
Every cell and fill cell, the clock tree's cells and sinks, the outline, pins, macros and power grid
are release 2.3's, so a top takes release 2.4 in place of release 2.3 at the same pins, with every
view replaced, since the router moved wires of every metal layer from M2 to M7. ID is unchanged, and
a SLOTS read with COUNT above 0 and PEAK at 0 comes from release 2.3 or earlier.

Release 2.4 carries the fault of the walker's four-bit counts of compressions in flight, which
release 2.5 mends (section Release 2.5).

Contents
~~~~~~~~

=============================== =================================================================
item                            content
=============================== =================================================================
RTL and testbench               release 2.2's tree with ``eco/peak.patch``, applied by make to a
                                copy under ``build/seosan_mtb_eco2/tree`` (``make eco2-tree``);
                                the patch changes the RTL, the testbench and its description
netlist                         the patched tree's synthesis, the sign-off's reference netlist
change                          ``eco/peak_logic.sv`` and ``eco/peak_logic.sdc``, mapped onto the
                                spare types by synthesis; ``scripts/eco2_trace.py`` finds its nets
                                (``doc/eco2_nets.csv``), ``scripts/eco2_map.py`` assigns the spares
                                with ``eco/peak_map_fixed.csv``, and ``flow/eco2.tcl`` makes the
                                change on release 2.3's final database
ECO map                         ``doc/eco2_map.csv``, written by ``flow/eco2.tcl``
checks                          the own checks of release 2.3 with release 2.3's floorplan and
                                chains, the spare check with the used spares apart, the ECO map
                                check (``scripts/eco2_map_check.py``), the four-state check with
                                PEAK, the abstract against release 2.3's, and the equivalence proof
                                in two steps
sign-off configuration          ``signoff/seosan_mtb_eco2.toml`` with the locked limits, release
                                2.3's base layers, clock tree, ports, pins, pin order and outline
                                frozen against its final layout, goals of 0 cells added, removed,
                                moved and resized, the power goal of 44.85 mW and the workload at
                                833 ps
make targets                    ``eco2.mk``: ``eco2-tree`` and ``eco2-NAME`` for every target NAME
                                of the flow and its checks, such as ``eco2-map-check``
run records                     ``runs/r37_eco2_mapping.rst``, ``runs/r38_eco2_first_signoff.rst``,
                                ``runs/r39_eco2_signoff.rst``, ``runs/r40_release.rst``,
                                ``runs/r41_eco2_release.rst``, ``runs/r42_release.rst``,
                                ``runs/r43_eco2_release.rst``
=============================== =================================================================

Sign-off verdict
~~~~~~~~~~~~~~~~

Run r37 chose the nets, the mapping and the spare assignment on the routed change. Run r38 signed
off a first layout whose map could not be made again. Run r39 signed off the final layout with
``--record`` (SIGNOFF PASS, own checks 11 of 11, both proofs equivalent) and wrote release 2.4's
rows of ``runs/signoff.csv``: setup +9.4 ps at SS and hold +2.2 ps at FF at 833 ps, 44.72 mW on the
workload against the goal of 44.85 mW (an estimate on the typical-only SRAM views), IR drop 0.81%,
28 of 30 mutants and 20 of 20 in control logic caught.

Release 2.4 is commit 44f35c5. Run r40, ``make signoff SIGNOFF_OPTIONS=--release`` in a fresh clone,
rebuilt all seven levels in 170 minutes and signed off releases 1.0 to 2.3 with their recorded
figures, but release 2.4 failed there (gatesim, size, equiv and record), since ``eco2-signoff`` did
not synthesize the patched tree whose netlist the sign-off reads. Commit 44f35c5 adds that step,
and run r41, ``make eco2-signoff SIGNOFF_OPTIONS=--release`` in r40's clone at that commit, ended
with SIGNOFF PASS, 30 checks passed and every recorded figure of r39 measured again. Release 2.4's
final DEF in both runs is r39's, byte for byte. Later commits change documents and run records,
and, in commit af4e394, the spare assignment script, whose map stays byte-identical (run r43).

Run r42, ``make signoff SIGNOFF_OPTIONS=--release`` in a fresh clone of commit b9fb233, one of those
later commits, rebuilt all seven levels in 155 minutes and ended with SIGNOFF PASS on every one of
them, with its record check at 16 of 16 items and all own checks passing (8, 9, 8, 8, 8, 10 and 11
for releases 1.0 to 2.4), and both steps of release 2.4's proof EQUIVALENT. Release 2.4's views
were built and read back by its views check in that run. Every final DEF is byte-identical to the
working build's.

Commit af4e394 then made release 2.4's spare assignment script independent of the Python version,
with the map unchanged. Run r43, ``make eco2-signoff SIGNOFF_OPTIONS=--release`` in r42's clone at
commit 8f0d1a4, wrote the same map, found the ECO stage up to date and ended with SIGNOFF PASS (30
checks, record 16 of 16), own checks 11 of 11 and both proofs EQUIVALENT.

Release 2.3
-----------

Release 2.3 is release 2.2 with spare cells in its base layers, so that a later change can be made
in the metal and via layers alone. It has release 2.2's tree and netlist, function, clocks (833 ps
on ``clk``, 1,666 ps on ``clk_lite``), port budgets, throughput in cycles, outline, pin positions
and layers, macro places and power grid, so a top takes it in place of release 2.2 at the same
pins. It was placed and routed again with 109 clusters of spare cells (1,962 cells, 218 of them scan
flops on the ungated clocks), so its clock tree, divider offset and every view are its own. ECO 2,
the first metal-only change on it, will be a release of its own.

Release 2.3 carries the fault of the walker's four-bit counts of compressions in flight, which
release 2.5 mends (section Release 2.5).

Contents
~~~~~~~~

=============================== =================================================================
item                            content
=============================== =================================================================
RTL and testbench               release 2.2's tree under ``build/seosan_mtb_fast/tree``, read
                                through a link in the level's build folder, and its testbench
netlist                         release 2.2's synthesis, read through a link
constraints                     release 2.2's, ``constraints/func_fast.sdc`` and
                                ``constraints/shift.sdc``
flow                            the scripts of release 2.2, with ``LEVEL=seosan_mtb_spares``;
                                ``flow/spares.tcl`` adds the clusters inside the global placement
                                stage, and the level's entry in ``flow/settings.tcl`` adds them and
                                lowers the placement's routability target to 0.80
checks                          the own checks of release 2.2, with the spare check
                                (``scripts/spare_check.tcl``) and the abstract against release
                                2.2's (``scripts/lef_compare.tcl``)
spare map                       ``doc/spare_map_spares.csv``, written by ``scripts/spare_map.tcl``
sign-off configuration          ``signoff/seosan_mtb_spares.toml`` with the locked limits, release
                                2.2's outline, ports and pins frozen against its final layout, the
                                power goal of 44.85 mW and the workload at 833 ps
make targets                    ``spares.mk``: ``spares-tree`` and ``spares-NAME`` for every target
                                NAME of the flow and its checks
run records                     ``runs/r33_spares_layout.rst``, ``runs/r34_spares_global_route.rst``,
                                ``runs/r35_spares_signoff.rst``, ``runs/r36_release.rst``
=============================== =================================================================

Sign-off verdict
~~~~~~~~~~~~~~~~

Run r33 judged the first layout with the spare clusters and failed only on the record check, since
the level had no recorded figures yet. Run r34 moved two more clusters onto ``clk_lite`` and lowered
the placement's routability target to 0.80 after global routing overflowed. Run r35 signed off the
final layout with ``--record`` (SIGNOFF PASS, own checks 10 of 10) and wrote release 2.3's rows of
``runs/signoff.csv``.

Release 2.3 is commit 0a32f65. Run r36, ``make signoff SIGNOFF_OPTIONS=--release`` in a fresh clone
of that commit with an empty build folder, rebuilt all six levels in 184 minutes and ended with
SIGNOFF PASS for ``seosan_mtb``, ``seosan_mtb_eco1``, ``seosan_mtb_three_units``,
``seosan_mtb_low_power``, ``seosan_mtb_fast`` and ``seosan_mtb_spares``, every recorded figure
equal and every own check passing (8, 9, 8, 8, 8 and 10 of them). Release 2.3's final DEF is
byte-identical to r34's, and its figures are r35's: setup +23.9 ps at SS and hold +2.2 ps at FF at
833 ps, 44.72 mW on the workload against the goal of 44.85 mW (an estimate on the typical-only SRAM
views), IR drop 0.81%, 28 of 30 mutants and 20 of 20 in control logic caught, every standard-cell
site within 20 um of each spare type. Commits up to release 2.4's work changed documents and run
records only; the later release runs r40 and r42, from fresh clones of later commits, rebuilt
release 2.3 with a byte-identical final DEF and its recorded figures.

Release 2.2
-----------

Release 2.2 is release 2.1 closed at 1.2 GHz for the chip's fast bin: 833 ps on ``clk`` in
``func`` and 1,666 ps on ``clk_lite``. Function, throughput in cycles (one compression every 140
cycles and one subtree root every 35,700), ports, pin edges, layers and order, macro arrangement and
register map are those of release 2.1, and ID reads 0x4D544231 as before. The stream and AXI4-Lite
budgets keep their absolute figures, and the other ports in ``func`` get 417 ps. The timing of
release 2.1's layout at 833 ps (run r28) chose two RTL measures, copies of the tree walker's commit
and of the mixing layer's constant mask for each word, and left the other classes to the flow. No
latency changes. On the workload at SS the block draws 43.77 mW at 833 ps (run r30) against the goal
of 44.85 mW. The outline is derived again from its netlist.

Release 2.2 carries the fault of the walker's four-bit counts of compressions in flight, which
release 2.5 mends (section Release 2.5).

Contents
~~~~~~~~

=============================== =================================================================
item                            content
=============================== =================================================================
RTL and testbench               release 2.1's three patches and then ``fast/critical_paths.patch``,
                                applied by make to a copy of the tree under
                                ``build/seosan_mtb_fast/tree``; release 2.1's testbench, run with
                                ``+power_units=3`` and, in the sign-off, at 833 ps
constraints                     ``constraints/func_fast.sdc`` for ``func`` and
                                ``constraints/shift.sdc``
flow                            the scripts of release 2.1, with ``LEVEL=seosan_mtb_fast``; the
                                level's entry in ``flow/settings.tcl`` fixes the outline derived
                                from its netlist, names its functional constraints, lowers the
                                placement's routability target to 0.85 and keeps release 2.1's
                                gates, scan order, 20 ps repair margin and leakage recovery
sign-off configuration          ``signoff/seosan_mtb_fast.toml`` with the locked limits, the power
                                goal of 44.85 mW, the die-area goal and the workload at 833 ps
make targets                    ``fast.mk``: ``fast-tree`` and ``fast-NAME`` for every target NAME
                                of the flow; ``make low-power-timing-record
                                RECORD_FUNC_SDC=constraints/func_fast.sdc`` for the record of r28
run records                     ``runs/r28_timing_at_833.rst``, ``runs/r29_fast_layout.rst``,
                                ``runs/r30_fast_signoff.rst``, ``runs/r31_fast_signoff.rst``,
                                ``runs/r32_release.rst``
=============================== =================================================================

Sign-off verdict
~~~~~~~~~~~~~~~~

Run r30 judged the first final layout and failed on the power check, whose workload ran at the
testbench's default of 889 ps. With the workload given the level's period, the power and IR checks
passed in a run of their own, and run r31 repeated the whole sign-off with ``--record``. It wrote
release 2.2's rows of ``runs/signoff.csv``.

Release 2.2 is commit 75aa3d0. Run r32, ``make signoff SIGNOFF_OPTIONS=--release`` in a fresh
clone of that commit with an empty build folder, rebuilt all five levels in 185 minutes and ended
with SIGNOFF PASS for ``seosan_mtb``, ``seosan_mtb_eco1``, ``seosan_mtb_three_units``,
``seosan_mtb_low_power`` and ``seosan_mtb_fast``, every recorded figure equal and every own check
passing (8, 9, 8, 8 and 8 of them). Release 2.2's final DEF is byte-identical to r29's, and its
figures are r31's: setup +26.1 ps at SS and hold +2.6 ps at FF at 833 ps, 43.77 mW on the workload
(an estimate on the typical-only SRAM views), IR drop 0.80%, 28 of 30 mutants and 20 of 20 in
control logic caught. Later commits change documents and run records, and the reason text of the
divider's offset in the level's configuration, which gives release 2.2's figure at SS (about 219 ps)
where commit 75aa3d0 still carries release 2.1's (about 223 ps).

Release 2.1
-----------

Release 2.1 is release 2.0 with its power recovered. Function, throughput (one compression every
140 cycles and one subtree root every 35,700), ports, pin edges, layers and order, port budgets and
register map are those of release 2.0, and ID reads 0x4D544231 as before. A clock gate on each
SRAM's clock and on each register word that holds while its unit's gate is open takes the place of
the word's hold multiplexer, and a stage after routing moves cells with setup slack to a slower
flavour that leaks less. On the workload at SS the block draws 41.75 mW (run r27) against release
2.0's 64.1 mW and the goal of 57.69 mW. The netlist is smaller, so the outline is derived again from it.
It is built by ``make`` and signed off by ``make signoff`` from commit 5541fe6 together with
releases 1.0, 1.1 and 2.0, which stay as they were.

Release 2.1 carries the fault of the walker's four-bit counts of compressions in flight, which
release 2.5 mends (section Release 2.5).

Contents
~~~~~~~~

=============================== =================================================================
item                            content
=============================== =================================================================
RTL and testbench               ``eco/slots.patch``, ``three_units/power_units.patch`` and then
                                ``low_power/clock_gates.patch``, applied by make to a copy of the
                                tree under ``build/seosan_mtb_low_power/tree``; release 2.0's
                                testbench, run with ``+power_units=3``
flow                            the scripts of release 2.0, with ``LEVEL=seosan_mtb_low_power``;
                                the level's entry in ``flow/settings.tcl`` fixes the outline
                                derived from its netlist, orders the scan chains with a cost on
                                hops across gates, centres each gate on its clock pins, sets the
                                20 ps setup margin of the repairs and turns on leakage recovery
leakage recovery                ``flow/leakage_recovery.tcl``, on the routed design before fill:
                                SLVT to LVT and LVT to RVT on the same footprint where 26 ps of
                                setup slack remain, registers, clock cells and port paths left
                                as they are
sign-off configuration          ``signoff/seosan_mtb_low_power.toml`` with the locked limits, the
                                power goal of 57.69 mW and the die-area goal
make targets                    ``low_power.mk``: ``low-power-tree`` and ``low-power-NAME`` for
                                every target NAME of the flow
run records                     ``runs/r21_power_breakdown.rst``, ``runs/r22_low_power_layout.rst``,
                                ``runs/r23_low_power_signoff.rst``,
                                ``runs/r24_low_power_signoff.rst``,
                                ``runs/r25_low_power_signoff.rst``,
                                ``runs/r26_low_power_signoff.rst``, ``runs/r27_release.rst``
=============================== =================================================================

Sign-off verdict
~~~~~~~~~~~~~~~~

The level's first two sign-off runs, r23 and r24, ended with SIGNOFF PASS, but neither was kept.
In r23 the leakage stage had cost setup, and the four-state and clock checks failed on the SRAM
gates' enables. Run r24 came out at +13.3 ps of setup against release 2.0's +22.1 ps. Run r25 was
stopped at +21.1 ps on a port path that the leakage stage had slowed.

Run r26 judged the final layout. The sign-off command ran its bench, size, placement, routing,
power, slack, constrained and exceptions checks with ``--record``, and all eight passed (SIGNOFF
PARTIAL, the other checks not run). It wrote release 2.1's rows of ``runs/signoff.csv``. All eight
of the project's own checks passed on the same database. The command's other checks, among them
coverage, mutants, gate-level simulation, equivalence, IR, clocks, DRC and LVS, ran in r24 on an
earlier layout and in r27 on this one, and passed in both.

Run r27, the whole ``make signoff`` of commit 5541fe6 from a fresh clone with an empty build
folder and ``signoff run ... --release`` for all four configurations, ended with SIGNOFF PASS for
``seosan_mtb_low_power``: 29 checks passed, lock, goals and record among them (16 recorded figures
equal to r26's), and 5 had nothing to judge, each with its reason. All eight of the project's own
checks passed on its database, whose final DEF was byte-identical to r26's. In the same run
releases 1.0, 1.1 and 2.0 were rebuilt byte-identical and passed again with their recorded figures
(``runs/r27_release.rst``). The commits after 5541fe6 change only documents, run records and the
power breakdown script, which is not part of the build or the sign-off.

Every release 2.1 figure below comes from r27, whose figures equal r26's. Release 2.0's figures
come from r20, or from the breakdown run r21 on r20's database.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 2.1
     - release 2.0
   * - setup slack, func, SS
     - +29.2 ps
     - +22.1 ps
   * - hold slack, FF, func and shift
     - +3.8 ps and +3.9 ps
     - +2.3 ps
   * - ``clk`` insertion and skew, SS
     - 275.1 ps, 29.9 ps
     - 260.8 ps, 19.2 ps
   * - ``clk_lite`` insertion and skew, SS
     - 280.4 ps, 5.0 ps
     - 287.7 ps, 4.6 ps
   * - compression, root
     - 140 and 35,700 cycles
     - 140 and 35,700 cycles
   * - power on the workload, SS
     - 41.75 mW, an estimate
     - 64.1 mW, an estimate
   * - of which SRAMs
     - 20.85 mW
     - 38.41 mW (r21)
   * - leakage
     - 1.60 mW
     - 1.81 mW (r21)
   * - clock gates
     - 138
     - 11 (r21)
   * - SLVT share
     - 6.86%
     - 14.82%
   * - hold buffers
     - 1,167, of which 343 on scan hops and 390 on leaf-port paths
     - 2,164, of which 1,528 and 394 (r21)
   * - cells placed
     - 66,285
     - 72,399
   * - die
     - 188.568 x 145.53 um (27,442.3 um^2)
     - 191.376 x 147.69 um (28,264.3 um^2)
   * - static IR drop
     - 0.78%, an estimate
     - 0.91%, an estimate
   * - mutants caught
     - 28 of 30, 20 of 20 in control logic
     - 28 of 30, 20 of 20 in control logic

Hand-off views
~~~~~~~~~~~~~~

``make low-power-views`` builds the same set of views as release 1.0 from the level's database,
under ``build/seosan_mtb_low_power/views``, and ``make low-power-views-check`` reads them back. In
r26 the check found the timing model optimistic against the routed netlist by at most 0.2 ps at SS
and 0.1 ps at FF.

Known limitations
~~~~~~~~~~~~~~~~~

* Hold at FF is +3.8 ps, on a leaf-stream input into the skid buffer (r26), the class of path that
  limits release 2.0 at +2.3 ps.
* The outline is smaller and every register was placed again, so the pin positions and the timing
  model differ from release 2.0's (*Seosan-MTB integration*). A top that carries both releases
  times each with its own views.
* ID reads 0x4D544231 as in every release, so the top, not software, must know which slice it
  carries.
* The SRAM views are typical only, so power and the timing of paths through the macros are
  estimates. Most of the saving is the clock-pin power that these views charge at every SRAM clock
  edge, which the SRAM gates now stop.
* The plan took the SRAMs as the specification's fixed 16.0 mW and the cells and wires as 48.1 mW.
  The breakdown of release 2.0 (r21) found 38.41 mW in the SRAMs and 25.73 mW in the cells, and
  the measures were chosen from that breakdown instead.
* The testbench is locked, so the two mutant survivors of release 2.0 stand in release 2.1 (r27).
  The stuck gate enables that leave the function unchanged are listed as equivalent in
  *Seosan-MTB design review*, DR-29.
* ``clk`` has 29.9 ps of skew at SS against release 2.0's 19.2 ps, and its latest insertion is
  275.1 ps against 260.8 ps (r26), both within the limits. The mean arrival is 261.5 ps, 8.4 ps
  later than in release 2.0, and the divider register captures ``clk_lite_phase`` about 223 ps
  before it. The top balances release 2.1 to its own figures.

Release 2.0
-----------

Release 2.0 is release 1.1 with three power units instead of two. A state-round slot takes 14
cycles, so the block sustains one compression every 140 cycles and one subtree root every 35,700,
1.5 times the throughput of release 1.x at the same clock. Function, ports, pin edges, layers and
order, port budgets and register map are those of release 1.1, and ID reads 0x4D544231 as
before. It is laid out in its own outline by the same flow, and is built by ``make`` and signed
off by ``make signoff`` from commit c609e42 together with releases 1.0 and 1.1, which stay as
they were.

Release 2.0 carries the fault of the walker's four-bit counts of compressions in flight, which
release 2.5 mends (section Release 2.5).

.. figure:: layout_three_units.png
   :alt: placement of the routed layout of release 2.0, routing hidden, with the seven SRAM
         macros, the 31 bit bands and the ports marked

   Release 2.0 as routed, with routing, power and the other standard cells hidden: level-buffer
   pairs (north) and state banks (south) in the west and east macro columns, the channel
   between them hatched, the constants memory at the north, and the 31 bit bands (bit 0 at the
   south). Their sliced registers form 22 columns, in two colours for odd and even bits, three of
   them for the power units' multipliers beside words 0 to 7. Ports are on the west (leaf stream),
   east (nodes) and north (clock, AXI4-Lite and scan) edges.

Contents
~~~~~~~~

=============================== =================================================================
item                            content
=============================== =================================================================
RTL and testbench               ``eco/slots.patch`` and then ``three_units/power_units.patch``,
                                applied by make to a copy of the tree under
                                ``build/seosan_mtb_three_units/tree``; the testbench runs with
                                ``+power_units=3``
flow                            the scripts of release 1.0, with ``LEVEL=seosan_mtb_three_units``;
                                the outline, derived from the first synthesis at 48% starting
                                utilization and 1.3:1 and then fixed, in ``flow/settings.tcl``
sign-off configuration          ``signoff/seosan_mtb_three_units.toml`` with the locked
                                three-unit limits and the die-area goal
make targets                    ``three_units.mk``: ``three-units-tree``, ``test-unit-count`` and
                                ``three-units-NAME`` for every target NAME of the flow
run records                     ``runs/r18_three_units.rst``, ``runs/r19_three_units_signoff.rst``,
                                ``runs/r20_release.rst``
=============================== =================================================================

Sign-off verdict
~~~~~~~~~~~~~~~~

Run r20, the whole ``make signoff`` of commit c609e42 from a fresh clone with an empty build
folder and ``signoff run ... --release`` for all three configurations, ended with SIGNOFF PASS for
``seosan_mtb_three_units``: 29 checks passed, lock, goals and record among them, and 5 had
nothing to judge, each with its reason. All eight of the project's own checks passed on its
database. In the same run releases 1.0 and 1.1 were rebuilt and passed again with their recorded
figures (``runs/r20_release.rst``). The derivative's first sign-off run r19, on a build of commit
971b15a, recorded the figures that r20 matched, and its final layout was byte-identical. The
commits after c609e42 change only documents, run records and sign-off files, and the locked limits
of release 2.0 now carry its die-area goal.

Every figure below comes from r20 and equals r19's.

.. list-table::
   :header-rows: 1
   :widths: 22 24 34 20

   * - target
     - specification
     - release 2.0, r20
     - source
   * - clock
     - 889 ps (1.125 GHz), both modes met
     - setup +22.1 ps at SS, hold +2.3 ps at FF
     - sign-off slack
   * - ``clk`` insertion delay and skew at SS
     - at most 350 ps, within 80 ps
     - 260.8 ps, 19.2 ps over the 10,308 registers and SRAMs
     - ``make three-units-clock-check``
   * - ``clk_lite`` insertion delay and skew at SS
     - at most 420 ps, within 80 ps
     - 287.7 ps, 4.6 ps over its 83 registers
     - ``make three-units-clock-check``
   * - starting utilization
     - 48%
     - 47.97% at the floorplan of its derived outline, 56.61% routed
     - ``make three-units-utilization-check``
   * - SLVT share
     - at most 28% of cells
     - 14.82%
     - ``make three-units-slvt-check``
   * - static IR drop
     - within 3% per rail
     - 0.91% (5.7 mV), an estimate on typical-only SRAM views
     - sign-off ir
   * - sliced registers in their bands
     - all, in the routed database
     - all 1,860 (1,877 band-check items passed)
     - ``make three-units-band-check``
   * - scan chains
     - 16, balanced within 5%
     - 16 of 649 to 650 flops, each shifts
     - ``make three-units-scan-check``
   * - routing
     - M1 to M7, no violation
     - 0 router and DRC violations, global route without overflow
     - sign-off routing and drc
   * - compression interval
     - at most 140 cycles
     - 140 cycles
     - bench workload
   * - root interval
     - at most 36,000 cycles
     - 35,700 cycles
     - bench workload
   * - cells
     - about 64,500 (estimate); size bar 195,000
     - 62,818 standard cells and 7 SRAMs synthesized, 72,399 placed with tree and repair buffers
     - synthesis, sign-off size
   * - outline
     - 1.3:1 from its netlist at 48%
     - die 191.376 x 147.69 um (28,264.3 um^2), core 189.216 x 145.53 um
     - sign-off goals
   * - mutants caught
     - the sign-off command's bars
     - 28 of 30, 20 of 20 in control logic
     - sign-off mutants
   * - power
     -
     - 64.1 mW on the workload at SS, an estimate
     - sign-off power

Hand-off views
~~~~~~~~~~~~~~

``make three-units-views`` builds the same set of views as release 1.0 from the derivative's
database, under ``build/seosan_mtb_three_units/views``, and ``make three-units-views-check`` reads
them back. *Seosan-MTB integration*, section Release 2.0, gives the outline and pin positions
against release 1.x, the insertion delays per corner and the timing model.

Known limitations
~~~~~~~~~~~~~~~~~

* The limitations of release 1.0 below hold for 2.0 too, with the divider's lead at 214 ps and
  two mutant survivors instead of three, since release 2.0 catches the inverted clock of state
  bank 1.
* Software cannot tell release 2.0 from release 1.x by its registers, so the top, not software,
  must know which slice it carries.
* Hold at FF is +2.3 ps at the leaf-stream inputs, the smallest margin of the three releases.

Release 1.1
-----------

Release 1.1 is release 1.0 with the read-only register SLOTS at offset 0x018, which gives the
number of occupied state slots (*Seosan-MTB interface*, section Register map). It was made as an
ECO on the final routed database of release 1.0, as ``make`` rebuilds it. ``make eco1`` builds
it, and ``make signoff`` builds and signs it off from commit 3558783 together with release 1.0,
which is still built and signed off unchanged.

Release 1.1 carries the fault of the walker's four-bit counts of compressions in flight, which
release 2.5 mends (section Release 2.5).

Contents
~~~~~~~~

=============================== =================================================================
item                            content
=============================== =================================================================
RTL and testbench change        ``eco/slots.patch``, applied by make to a copy of the tree under
                                ``build/seosan_mtb_eco1/tree``
logic of the change             ``eco/slots_logic.sv``, synthesized on its own to 37 cells
ECO stage                       ``eco/slots.tcl``, which adds those 37 cells to release 1.0's
                                final routed database with every other cell locked
sign-off configuration          ``signoff/seosan_mtb_eco1.toml`` with the locked limits of 1.0,
                                a ``[frozen]`` table and the ECO's own goals
make targets                    ``eco.mk``: ``eco1``, ``eco1-gds``, ``eco1-views``,
                                ``eco1-own-checks``, ``eco1-equivalence``, ``eco1-signoff``
run records                     ``runs/r16_eco1.rst``, ``runs/r17_release.rst``
=============================== =================================================================

What changed
~~~~~~~~~~~~

The change adds 37 cells and removes, resizes and moves none. It adds no register: the read-data
register and the response flags of release 1.0 take the new values. Every cell and wire that the
change did not touch is where release 1.0 put it, and ports, pins, pin order, outline, clock tree
and placement are frozen against release 1.0 by the sign-off command.

.. figure:: layout_eco1.png
   :alt: north part of the release 1.1 layout with the 37 cells and the nets of the ECO highlighted

   The ECO's cells and nets in the north part of the layout, with the other cells and wires
   hidden. The decode of the new register lies beside the AXI4-Lite pins (west) and the slot count
   beside the state store's pointers (east), with the wires between them passing the constants
   memory. Boxes mark the read-data and response registers that take the new values.

Sign-off verdict
~~~~~~~~~~~~~~~~

Run r17, the whole ``make signoff`` of commit 3558783 from a fresh clone with an empty build
folder and ``signoff run ... --release`` for both configurations, ended with SIGNOFF PASS for
``seosan_mtb_eco1``: 30 checks passed, lock, frozen, goals and record among them, and 4 had
nothing to judge, each with its reason. All nine of the project's own checks passed on the ECO
database, and the equivalence checker proved its netlist equal to the patched RTL. In the same run
release 1.0 was rebuilt and passed again with r14's figures (``runs/r17_release.rst``). The
ECO's first sign-off run r16, on a build of commit c0507bb, recorded the figures that r17 matched.
The commits that followed 3558783, up to the work on release 2.0, changed documents and run records
only, and run r20 of commit c609e42 gave the same figures for both releases.

.. list-table::
   :header-rows: 1
   :widths: 22 28 28 22

   * - target
     - specification
     - release 1.1, r17
     - release 1.0, r17
   * - cells added
     - at most 150
     - 37
     -
   * - cells moved
     - none
     - 0, and none removed or resized
     -
   * - nets routed again
     - recorded
     - 93 by the sign-off count, 89 by the ECO stage
     -
   * - fill cells
     -
     - 143 removed and 28 added around the new cells
     -
   * - frozen against 1.0
     - ports, pins, pin order, outline, clock tree, placement
     - 0 changes
     -
   * - clock
     - 889 ps, both modes met
     - setup +22.1 ps at SS, hold +3.7 ps at FF
     - setup +22.1 ps, hold +3.7 ps
   * - ``clk`` insertion and skew at SS
     - at most 350 ps, within 80 ps
     - 257.0 ps, 21.5 ps
     - 257.0 ps, 21.5 ps
   * - ``clk_lite`` insertion and skew at SS
     - at most 420 ps, within 80 ps
     - 264.9 ps, 2.2 ps
     - 264.6 ps, 2.2 ps
   * - routing
     - no violation
     - 0 router and DRC violations
     - 0
   * - static IR drop
     - within 3% per rail
     - 0.73%, an estimate
     - 0.73%
   * - compression and root interval
     - 210 and 53,550 cycles
     - 210 and 53,550
     - 210 and 53,550
   * - mutants caught
     - the sign-off command's bars, 26 of 30 and 14 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - power
     -
     - 58.1 mW on the workload at SS, an estimate
     - 58.1 mW
   * - pins and abstract
     - unchanged
     - LEF equal to 1.0's in outline, 686 pins and obstructions
     -
   * - die
     - release 1.0's
     - 185.058 x 142.83 um, as in 1.0
     -

Hand-off views
~~~~~~~~~~~~~~

``make eco1-views`` builds the same set of views as release 1.0 from the ECO database, under
``build/seosan_mtb_eco1/views``. The views check reads them back, and ``make lef-compare`` finds
the LEF abstract equal to release 1.0's in outline, pins and obstructions. *Seosan-MTB
integration*, section Release 1.1, gives the re-measured insertion delays and the ports whose
timing model changed.

Known limitations
~~~~~~~~~~~~~~~~~

* The limitations of release 1.0 below hold for 1.1 too.
* The new logic loads the outputs of ``arready_q``, ``awready_q``, ``core_reset_q``,
  ``lite_reset_q`` and the slot pointers, so several AXI4-Lite and stream outputs leave the block
  up to 21 ps later at SS, and the read address needs up to 98 ps more setup. Every port budget is
  still met.
* The testbench reads SLOTS between node transfers spaced for settled values, so a release of a
  slot one cycle early or late would not be seen. It also takes a SLOTS read and a STATUS read
  launched alike to sample the same cycle (*Seosan-MTB interface* allows any cycle between
  acceptance and response). The testbench notes in the patched copy (``tb/README.rst``) give
  these runs.

Release 1.0
-----------

Release 1.0 is the block ``seosan_mtb`` with two power units, hardened flat on ASAP7 at 889 ps,
as built by ``make signoff`` from commit 3765da4.

Release 1.0 carries the fault of the walker's four-bit counts of compressions in flight, which
release 2.5 mends (section Release 2.5).

.. figure:: layout.png
   :alt: placement of the routed layout, routing hidden, with the seven SRAM macros, the 31 bit
         bands and the ports marked

   Placement of the routed layout of r14 with routing, power and the other standard cells hidden.
   The level-buffer pairs (north) and state banks (south) stand in the west and east macro
   columns, with the channel between them hatched, and the constants memory at the
   north. The 31 bit bands lie between them (bit 0 at the south), with their sliced registers in
   two colours for odd and even bits. Port markers are on the west (leaf stream), east (nodes) and
   north (clock, AXI4-Lite and scan) edges.

Contents
~~~~~~~~

=============================== =================================================================
item                            content
=============================== =================================================================
RTL                             ``rtl/``, SystemVerilog, one module per file, frozen at commit
                                24d133a with the constants select of DR-18 and the SRAM
                                wrappers' test-mode assertion since
simulation models               ``sim/``, the SRAM macros and the kit cells that the wrappers
                                instantiate
testbench                       ``tb/``, the self-checking top-level testbench with twelve runs
model                           ``model/``, the Python reference model, constants generator,
                                case generator and slot-level scheduler model
tests                           ``tests/``, known-answer cases, unit benches and the inputs that
                                the project's checks must reject
constraints                     ``constraints/func.sdc``, ``constraints/shift.sdc``, one per mode
flow                            ``flow/``, the layout scripts and settings by stage, from
                                floorplan through power grid, scan, slice placement, clock tree,
                                global and detailed routing, the repair stage on the routed
                                design, fill and GDS
slice-placement script          ``flow/slices.tcl``
own checks                      ``scripts/``, the project's checks beside sign-off, each with the
                                bad inputs it must reject
sign-off configuration          ``signoff/``, with the specification's limits and no open item
documents                       ``doc/``, the specification, interface, design review,
                                integration notes and these release notes
run records                     ``runs/``, the run table and one record per run
=============================== =================================================================

Sign-off verdict
~~~~~~~~~~~~~~~~

Run r14, the whole ``make signoff`` of commit 6cd2875 from a clean checkout with an empty build
folder, ended with SIGNOFF PASS: 27 checks passed and 7 had nothing to judge, each with its
reason. All eight of the project's own checks passed. The lock check had no locked limits beside
the checkout and judged nothing. The commits after it up to the release change documents and run
records only. The release run r15 repeated the whole run with the sign-off command's release bars
on commit 3765da4, from a fresh clone with an empty build folder: SIGNOFF PASS with 29 checks
passed, lock and record among them, all eight own checks passed, and every figure equal to r14's
(``runs/r14_signoff.rst``, ``runs/r15_release.rst``).

Every figure below comes from r14. Slacks are at SS in the functional mode and hold at the worst
corner, with 5% OCV and the specification's uncertainties.

.. list-table::
   :header-rows: 1
   :widths: 22 24 34 20

   * - target
     - specification
     - measured in r14
     - source
   * - clock
     - 889 ps (1.125 GHz), both modes met
     - setup +22.1 ps at SS, hold +3.7 ps at FF
     - sign-off slack
   * - ``clk`` insertion delay and skew at SS
     - at most 350 ps, within 80 ps
     - 257.0 ps, 21.5 ps over the 9,117 registers and SRAMs
     - ``make clock-check``
   * - ``clk`` with the ``clk_lite`` divider
     -
     - divider at 39.3 ps, spread 217.7 ps with it
     - ``make clock-check``
   * - ``clk_lite`` insertion delay and skew at SS
     - at most 420 ps, within 80 ps
     - 264.6 ps, 2.2 ps over its 83 registers
     - ``make clock-check``
   * - starting utilization
     - 48%
     - 48.33% at the floorplan of the fixed outline, 56.89% routed
     - ``make utilization-check``
   * - SLVT share
     - at most 28% of cells
     - 14.76%
     - ``make slvt-check``
   * - static IR drop
     - within 3% per rail
     - 0.73% (4.6 mV), an estimate on typical-only SRAM views
     - sign-off ir
   * - sliced registers in their bands
     - all, in the routed database
     - all 1,798 (1,812 band-check items passed)
     - ``make band-check``
   * - scan chains
     - 16, balanced within 5%
     - 16 of 574 to 575 flops, each shifts
     - ``make scan-check``
   * - routing
     - M1 to M7, no violation
     - 0 router and DRC violations, global route without overflow
     - sign-off routing and drc
   * - compression interval
     - at most 210 cycles (two power units)
     - 210 cycles
     - bench workload
   * - root interval
     - at most 53,550 cycles (two power units)
     - 53,550 cycles
     - bench workload
   * - cells
     - about 50,000
     - 58,216 standard cells synthesized (58,223 instances with the seven SRAM macros, as the
       synthesis log counts them), 66,885 routed with tree and repair buffers
     - synthesis, sign-off ``synth_cells`` and placement
   * - outline
     - 1.3:1, fixed at RTL freeze
     - die 185.058 x 142.83 um (26,431.8 um^2), core 182.898 x 140.67 um
     - sign-off goals
   * - power
     -
     - 58.1 mW on the workload at SS, an estimate
     - sign-off power

The skew targets are judged over the sinks of each clock's balanced tree. The register that
divides ``clk`` into ``clk_lite`` is clocked from the root net beside the clock pin on purpose and
captures ``clk_lite_phase`` about 209 ps before the mean arrival. *Seosan-MTB integration*,
section Clocks, gives the top its figures at SS, TT and FF.

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds the GDS, the LEF abstract, both netlists, Liberty and SPEF at SS, TT and FF and
the SDC of both modes from the final routed database, under ``build/seosan_mtb/views``, and ``make
views-check`` reads each back and compares the timing model with the routed netlist. *Seosan-MTB
integration* lists the views, the pin map, the insertion delay per corner and what the top must
allow for.

Known limitations
~~~~~~~~~~~~~~~~~

* The platform's SRAM views are typical only and it ships no SRAM layout. Figures through the
  macros, power and IR are estimates, and DRC and LVS take the macros as black boxes.
* The ``clk_lite`` divider captures ``clk_lite_phase`` about 209 ps before the mean clock arrival at
  SS, by design. The top times that input to the divider's own arrival.
* The timing model's clock-to-output arcs carry no derate, and its input constraints are up to
  24.7 ps pessimistic on about 170 inputs.
* Three mutants survive the mutant check, above its bars, and none can be seen at the ports.
* Flat timing at the top and the top router's access to the block's pins were not tried.
