r16 ECO 1, register SLOTS, on the routed release 1.0
=====================================================

Release 1.0 was rebuilt by ``make`` from a clean build folder and gave the final database of r14.
``make eco1`` then ran the ECO stage ``eco/slots.tcl`` on that database, from commit c0507bb. The
RTL of SLOTS is five lines (the difference of the slot pointers, its read decode and the write
decode), and the patched copy synthesized to 57,586 standard cells against release 1.0's 58,216.
That netlist differs throughout from 1.0's, so the change was not taken from it. The logic that
the change adds in front of the registers of 1.0 was written as a module of its own
(``eco/slots_logic.sv``) and synthesized alone, which gave 37 cells. The stage found the slot
pointers, reset registers, ready registers, AXI4-Lite inputs and the next-state nets of the
read-data and response registers by name, checked the patch's ports against them, added the
cells and took over the D pins of ``rdata_q[5:0]``, ``rresp_error_q`` and ``bresp_error_q``. No
register was added.

Each new cell started at the mean of the pins that it connects, and was legalized with every
start cell locked. Four cells went up to 8 um from their start, since the rows next to the
AXI4-Lite register file are full. The repair ran with every start cell and every untouched net
marked dont-touch, so that it could reach only the patch. It sized one new cell up and found no
slew, capacitance or hold miss. The incremental global route of the 89 nets whose pins changed
ended without overflow, and the detailed route cleared its 13 first-pass violations in three
rounds. Fill was removed and placed again, which took 143 fill cells out and put 28 back around
the new cells. The stage took under two minutes.

================================ =====================================================
change                           r16
================================ =====================================================
cells added                      37 (11 INVx1, 5 FAx1, 5 AO21x1, 4 OR4x1, 3 AND2x2 ...)
cells removed, resized, moved    0, 0, 0
nets routed again                89 by the stage, 93 by the sign-off's count
fill cells                       143 removed, 28 added
router violations after route    0
================================ =====================================================

The layout tool's timing on extracted wires, before and after, in ps. The changed ends are the
eight registers whose next state the patch takes over.

=========== ================ ================ ===================== =====================
scene       design setup     design hold      changed ends setup    changed ends hold
=========== ================ ================ ===================== =====================
func, SS    +12.3 / +12.3    +5.3 / +5.1      +131.8 / +23.0        +52.5 / +62.4
func, FF    +227.1 / +227.1  +5.1 / +5.1      +482.0 / +433.6       +31.0 / +25.7
shift, SS   +4,889 / +4,889  +12.9 / +12.9    +5,381 / +5,290       +76.2 / +61.4
shift, FF   +5,404 / +5,403  +5.1 / +5.1      +5,680 / +5,642       +34.0 / +28.1
=========== ================ ================ ===================== =====================

The setup slack of the changed ends at SS fell to +23.0 ps, on the path from
``s_axil_araddr`` through the new decode into ``rdata_q``, and is still above the design's worst.
The hold of the design at SS fell by 0.2 ps on the scan hop into ``rresp_error_q``, whose
neighbours were routed again.

Sign-off
--------

``signoff run signoff/seosan_mtb_eco1.toml --record`` on this build ended with SIGNOFF PASS: 29
checks passed, and antenna, rebuilt, levels, faults and record had nothing to judge, each with its
reason (``r16_signoff.txt``). The run took 30 minutes. It wrote the ECO's rows of
``signoff.csv``.

============================ ==================== ====================
figure                       release 1.0 (r14)    release 1.1 (r16)
============================ ==================== ====================
setup, func, SS              +22.1 ps             +22.1 ps
setup, func, FF              +224.1 ps            +224.9 ps
hold, func, SS               +4.0 ps              +3.7 ps
hold, func and shift, FF     +3.7 ps              +3.7 ps
setup, shift, SS             +4,905.2 ps          +4,906.5 ps
frozen                       n/a                  0 changes in ports, pins, pin order,
                                                  outline, clock tree, placement
equivalence                  9,194 registers      9,194 registers, against the patched
                                                  copy's netlist
DRC, router violations       0, 0                 0, 0
IR drop                      0.73%                0.73%
power, workload at SS        58.08 mW             58.08 mW
mutants                      27 of 30, 20 of 20   27 of 30, 20 of 20
============================ ==================== ====================

On the same build, ``make eco1-own-checks`` passed all nine of the project's own checks on the
ECO database: the floorplan check, clock insertion and skew in both modes at SS, TT and FF, scan
shift through all 16 chains, the four-state check of the patched RTL, SLVT share, utilization,
bands, the read-back of its views and the comparison of its LEF with release 1.0's. The
equivalence checker proved the ECO's netlist equal to the patched RTL in 19 s, and found the same
netlist not equal to the RTL of release 1.0, as it must. The insertion delays and the changes of
the timing model are in *Seosan-MTB integration*, section Release 1.1. Among the model's changes,
the read address needs up to 98 ps more setup at SS, and the outputs of the ready registers leave
up to 21 ps later, because the new cells load those registers. Every port budget is still met.

Test
----

The SLOTS checks run at the end of the ``registers`` run, since the bench already has the twelve
runs that the sign-off command allows, and add about 34,000 cycles to it. With the testbench part
of the patch alone on the RTL of release 1.0, ``registers`` failed at its first SLOTS read
(SLVERR) and the other eleven runs failed at their closing SLOTS read. The mutant draw of the
sign-off command placed no mutant in the new lines, so ten were made by hand in copies of the
patched RTL (sum for difference, the wrong pointer, three count bits forced, the reset mask
removed and inverted, the write decode one word short and one long, the offset moved to 0x01C).
The bench caught all ten. The mask-removed mutant survived the first version of the test, which
then got a sweep of a core reset over a SLOTS read.

Weaknesses of the test, as found in writing it:

* The bench spaces its SLOTS reads so that each sees a settled count, so a slot released one cycle
  early or late would pass.
* The reset sweep takes a SLOTS read and a STATUS read launched alike to sample the same cycle,
  which *Seosan-MTB interface* does not require. It holds for this register file.
* The ``reset_core`` and ``reset_both`` runs do not read SLOTS right after their resets in
  mid-traffic, because the engine may be active again by then, so the core-reset cases rest on
  ``registers`` alone.
* BUSY is compared with the count only in settled states, full and stepping down.

Not done: the repair did not buffer the loaded register outputs, since nothing missed its limit,
and the release 1.0 configuration was not run again on this build (r17 runs both).
