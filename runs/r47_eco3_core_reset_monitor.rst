r47 Release 2.5's testbench with the core-access monitor
========================================================

Release 2.5's testbench (``eco/inflight.patch``, applied to release 2.4's tree by ``make
eco3-tree``) gained a monitor that holds every core access, a CONST read or write or a write to
ERROR, to SLVERR where ``rst_n`` was low at a ``clk`` edge from the one before its address
handshake to the one before the last ``clk_lite`` edge that found its response low (*Seosan-MTB
specification*, sections Resets and Error behaviour). The patch changes the testbench and its notes
only; the patched tree's RTL is as before, byte for byte. The run then tried the monitor on a
one-line change of the register file's clock enable and judged release 2.5 again with every check
of the sign-off command.

The change tried
----------------

In ``rtl/mtb_axil_regs.sv`` of the patched tree::

  assign clock_enable = awvalid | wvalid | arvalid | bvalid_q | rvalid_q | core_request_q & core_acknowledge | reset;

in place of ``core_request_q | core_acknowledge``. The register file's clock then stops while a core
access waits for the acknowledge with no AXI4-Lite valid high. A core reset in that wait clears the
constants store's acknowledge and is not seen by the register file, which goes on waiting; the
access completes after the reset with the core's acknowledge and answers OKAY instead of SLVERR.

Each testbench was built with Verilator 5.046 on its own (``--binary --timing``, the macro and cell
models of ``sim/``), with the patched tree's RTL and with the changed copy, and run from the
project's root with ``+power_units=3 +period_ns=0.833``.

=========================================== ============== ===========================================
testbench                                   RTL            result
=========================================== ============== ===========================================
release 2.5's, before the monitor           changed copy   BENCH PASS in all twelve runs
release 2.5's, with the monitor             patched tree   BENCH PASS in all twelve runs
release 2.5's, with the monitor             changed copy   ``reset_core +seed=3`` fails, the other
                                                           eleven runs pass
=========================================== ============== ===========================================

With ``+max_failures=100`` the failing run reports two reads of the reset sweep, at its offsets 4
and 5, where the patched tree answers SLVERR::

  BENCH FAIL reset_core cycle 2287 (1905.488 ns):  core read accepted at cycle 2277 answered 00 after a core reset that interrupted it
  BENCH FAIL reset_core cycle 2325 (1937.142 ns):  core read accepted at cycle 2313 answered 00 after a core reset that interrupted it

Copies of the testbench that printed each access of the sweep and each access that the monitor
judged (neither is kept) showed the rest. On the changed copy the writes of the sweep answered as
on the patched tree, SLVERR at offsets 0 to 5 and OKAY from offset 6 on, but later, and the reads
at offsets 6 and 7 answered SLVERR where the patched tree answers OKAY, since the reset now
reaches them. On the patched tree the monitor judged four CONST writes and four CONST reads in
``reset_core``, two writes and one read in ``registers``, and none in ``reset_lite``,
``reset_both`` and ``errors``, every one answered SLVERR.

Sign-off
--------

``signoff run signoff/seosan_mtb_eco3.toml --only lock,design,bench,mutants -j 8``, the first
command of CI's release 2.5 step, passed: bench 15 of 15 items, mutants 28 of 30 with the two
survivors of release 2.4 (testbench notes, section Mutant survivors), in 3 minutes.

``make eco3-signoff`` then rebuilt releases 2.2 to 2.5 in the working build from commit 1fb9fb4's
flow with the new patch, and judged release 2.5's final layout with every check of the sign-off
command, the project's own checks, the worst paths and the two-step proof, in 39 minutes:

======================= ==================================================================
item                    result
======================= ==================================================================
verdict                 SIGNOFF PASS, 30 checks passed; antenna, rebuilt, levels and faults
                        had nothing to judge
bench                   15 of 15 items on the patched RTL
gatesim                 24 of 24 items: the testbench with the monitor on the synthesized and
                        final netlists
record                  16 of 16 items against ``runs/signoff.csv``
setup at SS             +9.4 ps (``setup_slack_ns=0.009417``)
hold at FF              +1.9 ps (``hold_slack_ns=0.001935``)
power                   44.721 mW
compression, root       140 and 35,700 cycles
own checks              11 of 11
proofs                  both steps EQUIVALENT
ECO map                 equal to ``doc/eco3_map.csv``
======================= ==================================================================

Continuous integration
----------------------

In a clean clone of commit 4e07e1d with an empty home folder and only the system's search path,
``.ci/run`` passed all eleven steps in 878 s. In another clean clone of 4e07e1d with line 69 of
``rtl/mtb_axil_regs.sv`` changed as above, ``make ci-eco3`` failed in 65 s at its first command:
bench 14 of 15 items, with ``reset_core`` failing on the read accepted at cycle 2277 as above, and
mutants, whose runs with no mutant on then fail the same way.

Not run
-------

The locked testbench of releases 1.0 to 2.4 was not run on the changed clock enable. Its reset
sweep takes OKAY as well as SLVERR from an interrupted CONST access, so it lacks this check, and it
cannot be changed. The whole ``make signoff`` of all eight levels was not run again; the levels
other than release 2.5 read neither the patch nor its testbench.
