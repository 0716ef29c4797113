r19 Release 2.0, sign-off of the derivative's database
======================================================

``make three-units-signoff`` built the views of the r18 database, ran the sign-off command on
``signoff/seosan_mtb_three_units.toml`` and then the project's own checks and the worst paths.
The sign-off command failed only on ``record``, since ``signoff.csv`` held no row of the
derivative yet. The same database was then judged again with ``--record``, from commit 971b15a,
whose flow and configuration equal those of the first run: SIGNOFF PASS, 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge, each with its reason
(``r19_signoff.txt``). That run wrote the derivative's 14 rows of ``signoff.csv``. Each sign-off
run took about 25 minutes.

============================ ========================== ==========================
figure                       release 2.0, r19           release 1.0, r14
============================ ========================== ==========================
setup slack, func, SS        +22.1 ps                   +22.1 ps
hold slack, worst corner     +2.3 ps (shift, FF)        +3.7 ps (FF)
synthesized cells            62,818 (and 7 SRAMs)       58,216
placed cells                 72,399                     66,885
standard-cell area           10,447.4 um^2              9,471.3 um^2
die                          28,264.3 um^2              26,431.8 um^2
utilization, routed          56.61% of the free core    56.89%
power on the workload, SS    64.1 mW                    58.1 mW
static IR drop               0.91% (5.7 mV)             0.73% (4.6 mV)
compression and root         140 and 35,700 cycles      210 and 53,550 cycles
mutants caught               28 of 30, 20 of 20 control 27 of 30, 20 of 20
coverage, lines and branches 99.8% and 99.4%            100% and 99.7%
============================ ========================== ==========================

The worst setup path at SS runs in the third power unit's multiplier tree, from
``g_power[2].u_power_unit.u_mod_mul.operand_b_q[23]`` to ``tree_rows_q[22]``, at +22.1 ps. The
mixing layer follows at +27.1 ps. The worst hold paths at FF come from the leaf-stream inputs into
the skid buffer, at +2.3 ps in ``shift`` and +2.8 ps in ``func``, then scan hops into the first
power unit at +3.5 ps. The repair stages put 2,164 hold buffers into the design, 10 of them before
SRAM pins.

All twelve runs of the testbench passed on the RTL, the synthesized netlist and the routed netlist
with ``+power_units=3``, so ``tb/pending`` lists nothing. The workload measured exactly 140 cycles
per compression and 35,700 per root. The stalls run with seed 2, whose window the review found
marginal with 14-cycle slots (DR-26), passed. Two mutants survive, both listed for release 1.x in
the testbench notes: the equivalent inversion of ``leaf_count_q`` bit 3 and the level buffer
enabled in test mode. The third survivor of release 1.x, the inverted clock of state bank 1, is
caught here, because with three units the node read follows the lane read in the next cycle. No
mutant survives in logic that the third unit adds.

Own checks
----------

All eight of the project's own checks passed on the derivative's database.

=================================== ===============================================================
check                               result
=================================== ===============================================================
floorplan and scan                  3 power units, outline as fixed, 16 chains of 649 to 650 flops
clock insertion and skew            ``clk`` 260.8 ps and 19.2 ps, ``clk_lite`` 287.7 ps and 4.6 ps
                                    at SS, over 10,308 and 83 sinks
scan shift                          every chain shifts, 1,365 cycles at 10 ns, 26 items
four-state after reset              23 items, no control output unknown
SLVT share                          14.82% of 72,399 standard cells
utilization                         47.97% at the floorplan, 56.61% routed
bands                               1,877 items, all 1,860 sliced registers in their bands
views read-back                     model optimistic by at most 0.3 ps at SS, 0.1 ps at FF
=================================== ===============================================================

Not run here: the whole ``make signoff`` from a clean checkout, which judges all three levels in
one run, and the release bars (``--release``) on the derivative.
