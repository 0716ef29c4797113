r03 Clock tree, routing and the first sign-off timing
======================================================

The two-unit netlist was taken from detailed placement through the clock tree, repair in both modes
at the slow and fast corners, global and detailed routing, fill and the GDS merge (commit a3fd193).

Clock tree
----------

The tree starts at the clock pin at the centre of the north edge, with clock wires priced on M5.
A first trial clocked the divider register from a leaf of the balanced tree, which put the whole
``clk_lite`` tree behind the ``clk`` tree: ``clk_lite`` latency came to 411 to 489 ps against the
420 ps target. The divider was moved to the root net beside the pin, so ``clk_lite`` reaches its
registers at about the time ``clk`` reaches its own.

============ ======== ============= ========== =============
clock        corner   insertion     skew       target
============ ======== ============= ========== =============
clk          SS       275.0 ps      26.5 ps    350 ps, 80 ps
clk_lite     SS       265.6 ps      13.2 ps    420 ps, 80 ps
clk          FF       167.5 ps      22.0 ps
clk_lite     FF       141.8 ps       7.3 ps
============ ======== ============= ========== =============

Routing
-------

A trial global route with a flat 0.25 adjustment left 293 gcell edges over capacity, mostly on M6
and M4 at the pin edges and over the mixing layer. The flow then set adjustments by layer (M2 and
M3 0.25, M4 and M6 0.10, M5 and M7 0.15), kept strips along the pin edges sparse, and placed with
routability driving. Global route then left 2 edges over capacity, each with free tracks, and the
detailed route ended with no violation.

Sign-off timing
---------------

The first timing run of the sign-off command on the routed layout failed three items.

* 323 ports met logic with no buffer between. Port buffers were added at global placement.
* One hold miss of 0.6 ps at FF, from ``scan_in[2]`` into a scan input. Hold was repaired again on
  extracted wires after the detailed route.
* Port skew: the divider register samples ``clk_lite_phase`` about 210 ps before the mean clock
  arrival at SS, since it is clocked from the root net. It is listed as clocked apart for pin
  timing, with the reason, in the sign-off configuration. The top must allow for that early capture.

The second run passed placement, grid, electrical, slack, routing, macros, exceptions, constrained
and sdc, and the third passed clocks, power and IR with the divider listed.

============================= ============= =============
figure                        first run     second run
============================= ============= =============
setup slack, func SS          +25.9 ps      +27.6 ps
hold slack, worst corner      -0.7 ps       +7.9 ps
ports without a buffer        323           0
power                                       58.9 mW
static IR drop                              0.41% (2.6 mV)
============================= ============= =============

Full sign-off
-------------

The whole sign-off command then ran once on a copy of the routed layout (configuration at commit
5cd1ac9, 35 minutes with 8 cores). 25 checks passed, among them slack, clocks, electrical, routing,
drc, lvs, equiv, rtl, crossings, power, ir, coverage and mutants.

=========== ================================================================== ===========================
check       failure                                                            action
=========== ================================================================== ===========================
structure   10 constant outputs (bit 31 of each node word, the low response    listed under ``[[allow]]``
            bit) and 10 unread inputs (byte address bits, protection types)    with the specification's
                                                                               reason
gatesim     ``registers`` on the final netlist, from every start: a constants  the bench keeps ``scan_en``
            write in test mode was never accepted, because the bench raised     low in that sequence
            ``scan_en`` there, which shifts every stitched flip-flop
goals       210 and 53,550 cycles against 140 and 36,000                       open, two power units
record      no recorded figures yet                                            recorded with ``--record``
=========== ================================================================== ===========================

The DRC deck found no marker beyond the kinds that stock blocks show (52,805 stock markers counted
apart by the command). The SRAM macros have no layout in the platform, so DRC and LVS take them as
black boxes at their LEF pins.
