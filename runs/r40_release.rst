r40 Whole sign-off of releases 1.0 to 2.4 from a fresh clone, with the release bars
====================================================================================

``make signoff SIGNOFF_OPTIONS=--release`` ran in a fresh clone of commit aabc28c, with an empty
build folder and the locked limits beside the clone. Fifteen minutes in, before any level's record
check, the clone was brought to commit 094356a, which adds only release 2.4's rows of
``runs/signoff.csv`` from r39. The run rebuilt and signed off release 1.0 and then ran the later
levels in two lanes side by side: releases 1.1, 2.0 and 2.1 in one, releases 2.2, 2.3 and 2.4 in the
other. As in r36, the flows and views of releases 2.0 to 2.4 were built in the same clone by their
``-views`` targets while release 1.0 was signing off, so that the lanes found them up to date; their
stamps hash the same inputs as the run's own rules.

============================ ====== ========================================= ===================
configuration                passed record, lock, goals                       own checks
============================ ====== ========================================= ===================
``seosan_mtb``               29     all passed                                8 of 8
``seosan_mtb_eco1``          30     all passed, frozen too                    9 of 9
``seosan_mtb_three_units``   29     all passed                                8 of 8
``seosan_mtb_low_power``     29     all passed                                8 of 8
``seosan_mtb_fast``          29     all passed                                8 of 8
``seosan_mtb_spares``        30     all passed, frozen too                    10 of 10
``seosan_mtb_eco2``          26     SIGNOFF FAIL: gatesim, size, equiv and    stopped
                                    record failed
============================ ====== ========================================= ===================

Release 2.4 failed because nothing in ``eco2-signoff``'s way built the patched tree's synthesis,
which is the sign-off's reference netlist (``files.synth``)::

    error run: files.synth: there is no file build/seosan_mtb_eco2/synth/seosan_mtb.v
    fail measured: 1 recorded figures were not measured: synth_cells

The working build had it from ``make eco2-synth``, which r38 and r39 had found in place. Its ECO
stage, frozen check (6 of 6), timing, power, DRC and LVS passed in r40 as in r39. The release 2.4
lane was stopped during its own checks, and commit 44f35c5 makes ``eco2-signoff`` synthesize the
patched tree first. Run r41 signed off release 2.4 again in the same clone.

The final DEFs of releases 1.0 to 2.4 are byte-identical to those of the working build, release
2.4's to r39's. The run took 170 minutes on 15 cores, with ``.ci/run`` beside it for 16 of them.
