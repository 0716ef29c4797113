r30 Release 2.2, first sign-off and own checks
==============================================

``make fast-signoff`` judged the final layout of r29 (commit d2ad268) with every check of the
sign-off command and then the project's own checks. The command ended with SIGNOFF FAIL: 25 checks
passed, and power, ir, goals and record failed. The own checks passed 8 of 8.

Power on the workload period
----------------------------

The power check failed on the workload's clock::

   FAIL  power        2 of 3 items passed, 1058 s
           fail period/clk: the workload test=workload,power_units=3 runs clk at 0.889 ns, and the mode func signs it off at 0.833 ns; pass the bench that period in power.workload

The testbench's clock defaults to 889 ps and takes another period from ``+period_ns``. The bench
runs get the level's period from the sign-off command, but the power check takes the workload run
as the configuration names it. The level's configuration now names the run with its period
(``workload = "test=workload,power_units=3 +period_ns=0.833"``). The IR check rests on the power
figure, the power goal on both, and the record check had no rows of the level yet.

``signoff run signoff/seosan_mtb_fast.toml --only power,ir,goals`` then ran in a folder of its own
(``build/signoff/fast-power``) on the same layout. Power and IR passed. Goals reported an error,
because a partial run leaves the figures of the other goals out.

Figures
-------

============================== ============== ============== ==============================
figure                         release 2.1    release 2.2    source
============================== ============== ============== ==============================
clock                          889 ps         833 ps
setup at SS, func              +29.2 ps       +26.1 ps       sign-off slack
hold at FF, func and shift     +3.8 ps        +2.6 ps        sign-off slack
power on the workload at SS    41.75 mW       43.77 mW       sign-off power (own folder)
static IR drop                 0.78%          0.80% (5.0 mV) sign-off ir (own folder)
``clk`` insertion, skew at SS  275.1, 29.9 ps 271.8, 26.0 ps clock check
``clk_lite`` insertion, skew   280.4, 5.0 ps  284.5, 10.1 ps clock check
SLVT share                     6.86%          9.02%          SLVT check
utilization, floorplan, final  47.72, 56.51%  47.82, 56.86%  utilization check
scan chains                    649 to 650     16 of 651      scan check
four-state check               150 passed     150 passed     own check, 138 gates
synthesized cells              58,388         57,418         sign-off size
placed cells                   66,285         66,104         sign-off placement
standard-cell area, routed     9,971 um^2     9,974 um^2     sign-off placement
die                            27,442.3 um^2  27,336.5 um^2  sign-off placement
mutants caught                 28 of 30       28 of 30       sign-off mutants
control mutants caught         20 of 20       20 of 20       sign-off mutants
coverage, lines and branches   99.8, 99.3%    99.8, 99.3%    sign-off coverage
============================== ============== ============== ==============================

The worst setup path at SS is the clock-gating check of the leaf stream's gate, from
``s_leaf_tvalid`` (+26.1 ps), ahead of the state bank's read into the digest (+28.4 ps) and the
power units' multipliers (+29.1 ps). The worst hold path at FF is a scan hop from the state store's
ring into the node stream's skid buffer, inside the block (+2.6 ps). The bench measured 140
cycles a compression and 35,700 a root. DRC, LVS, antenna (no rules in the kit), routing, equivalence
and the gate-level runs passed.

The two mutant survivors are those of releases 2.0 and 2.1: ``leaf_count_q`` bit 3 inverted in
the walker's leaf counter, and ``~test_mode`` stuck at 1 in the enable of level buffer high 1. Both
are described with their reasons in the testbench notes, section Mutant survivors, and the
testbench stays locked.

Own checks
----------

``make fast-own-checks`` passed all eight: the floorplan check, the clock check at SS, TT and FF in
both modes over 10,339 sinks in ``func`` and 10,422 in ``shift``, the scan check (each of the 16
chains shifts its 651 flops in the recorded order), the four-state check (all 138 gate enables
known after reset), the SLVT share, utilization, the band check (1,877 items) and the views check
(model optimistic by at most 0.4 ps at SS and 0.2 ps at FF).

The power breakdown (``make fast-power-breakdown BREAKDOWN_SIGNOFF=build/signoff/fast-power``)
gives 21.05 mW in the SRAMs, 16.0 mW of it fixed, and 22.71 mW in the cells, clock tree and wires,
against 20.85 and 20.90 mW for release 2.1. The power units take 6.50 mW (2.1: 6.09), the lane
5.80 mW (5.42), the mixing layer 2.28 mW (2.20), the clock tree 2.98 mW with 536 cells (2.71 mW,
614 buffers), other repair buffers 3.64 mW (3.10) and the 888 hold buffers 0.03 mW (1,167,
0.02 mW). Scaled to 833 ps, release 2.1's 25.75 mW outside the fixed SRAM power gives 27.48 mW,
and release 2.2 draws 27.77 mW there, so the energy a compression is 1.0% above release 2.1's.
The SRAM figures rest on the typical-only SRAM views and are estimates.

Run r31 repeats the whole sign-off with the workload fixed and records the level's figures.
