r17 Whole sign-off of releases 1.0 and 1.1 from a fresh clone, with the release bars
====================================================================================

``make signoff SIGNOFF_OPTIONS=--release`` ran in a fresh clone of commit 3558783, with an empty
build folder and the locked limits beside the clone. It rebuilt release 1.0 from synthesis to
GDS, signed it off and ran its own checks and worst paths. It then built the patched copy of the
tree, synthesized it, ran the ECO stage on the rebuilt final database, built the ECO database's
views, signed it off and ran its own checks, the equivalence proof and its worst paths. Both
sign-off runs applied the release bars and compared their figures with ``signoff.csv`` (r14 for
1.0, r16 for 1.1). The whole run took 66 minutes on 15 cores.

Both configurations ended with SIGNOFF PASS (``r17_release.txt``). ``seosan_mtb`` passed 29
checks, lock and record among them, with frozen, antenna, rebuilt, levels and faults having
nothing to judge. ``seosan_mtb_eco1`` passed 30, lock, frozen, goals and record among them, with
antenna, rebuilt, levels and faults having nothing to judge. All eight own checks passed on the
release 1.0 database and all nine on the ECO database, and the equivalence checker proved the
ECO's netlist equal to the patched RTL. The ECO stage reported the same change as in r16 (37 cells
added, none removed, resized or moved, 89 nets routed again).

Every figure of the release 1.0 run equals r14's, and every figure of the ECO run equals r16's but
the bench's run time. The clock figures and the ECO's timing model are equal to those of the r16
build too. The table gives the sign-off command's figures of both databases from this one run.

============================ ==================== ====================
figure                       release 1.0          release 1.1
============================ ==================== ====================
setup, func, SS              +22.1 ps             +22.1 ps
setup, func, TT              +165.4 ps            +165.4 ps
setup, func, FF              +224.1 ps            +224.9 ps
hold, func, SS               +4.0 ps              +3.7 ps
hold, func, FF               +3.7 ps              +3.7 ps
setup, shift, SS             +4,905.2 ps          +4,906.5 ps
setup, shift, FF             +5,408.2 ps          +5,407.9 ps
hold, shift, SS              +12.2 ps             +12.2 ps
hold, shift, FF              +3.7 ps              +3.7 ps
port skew                    10.7 ps              10.7 ps
placed cells, area           66,885, 9,471.3 um^2 66,922, 9,474.8 um^2
wire length                  619,487 um           619,996 um
DRC and router violations    0, 0                 0, 0
IR drop                      0.73%                0.73%
power, workload at SS        58.08 mW             58.08 mW
============================ ==================== ====================

The ECO lowered hold at SS in ``func`` by 0.2 ps on the scan hop into ``rresp_error_q``, whose
neighbours were routed again, and left every other worst path where it was. Its worst setup and
hold paths are release 1.0's (``r17_release.txt``).
