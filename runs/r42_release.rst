r42 Whole sign-off of releases 1.0 to 2.4 from a fresh clone, with the release bars
====================================================================================

``make signoff SIGNOFF_OPTIONS=--release`` ran in a fresh clone of commit b9fb233 (release 2.4 is
commit 44f35c5; the later commits change documents and run records only), with an empty build
folder and the locked limits beside the clone, and ended with exit status 0 after 155 minutes on 15
cores. It rebuilt and signed off release 1.0 and then ran the later levels in its two lanes side by
side: releases 1.1, 2.0 and 2.1 in one, releases 2.2, 2.3 and 2.4 in the other. As in r36 and r40,
the flows and views of releases 2.0 to 2.4 were built in the same clone by ``make
three-units-views``, ``make low-power-views`` and ``make fast-views spares-views eco2-views`` (in
that order) while release 1.0 was building and signing off, so that the lanes found them up to date;
their stamps hash the same inputs as the run's own rules. Those three commands took 7, 7 and 16
minutes.

============================ ====== ========================== =============== ========= ========
configuration                passed record, lock, goals         own checks      setup SS  hold FF
============================ ====== ========================== =============== ========= ========
``seosan_mtb``               29     all passed, record 16/16   8 of 8          +22.1 ps  +3.7 ps
``seosan_mtb_eco1``          30     all passed, frozen 6/6     9 of 9          +22.1 ps  +3.7 ps
``seosan_mtb_three_units``   29     all passed, record 16/16   8 of 8          +22.1 ps  +2.3 ps
``seosan_mtb_low_power``     29     all passed, record 16/16   8 of 8          +29.2 ps  +3.8 ps
``seosan_mtb_fast``          29     all passed, record 16/16   8 of 8          +26.1 ps  +2.6 ps
``seosan_mtb_spares``        30     all passed, frozen 4/4     10 of 10        +23.9 ps  +2.2 ps
``seosan_mtb_eco2``          30     all passed, frozen 6/6     11 of 11        +9.4 ps   +2.2 ps
============================ ====== ========================== =============== ========= ========

Every level ended with SIGNOFF PASS, and its record check passed with 16 of 16 items, so every
figure recorded in ``runs/signoff.csv`` was measured again. The levels with a frozen section
(releases 1.1, 2.3 and 2.4) passed it. The command found antenna, rebuilt, levels and faults not
applicable on every level, and frozen on the four levels that have none.

Release 2.4's lane synthesized the patched tree, found its ECO stage and views up to date from the
prebuild (the stage's log repeats r39's: 53 used spares matching the spare map, 47 spare gates and
6 spare flops connected, 2 hold buffers, 0 cells added, removed, resized or moved, 91 nets routed
again), and ran the sign-off command, the eleven own checks (the views check, the spare check, the
abstract against release 2.3's and the ECO map check among them) and the two-step proof, whose two
steps both ended EQUIVALENT. Its figures equal r39's: placed cells 69,310, cell area 10,354 um2,
power 44.72 mW on the workload at SS, 91 nets rerouted.

The final DEFs of all seven levels are byte-identical to those of the working build, release 2.4's
to r39's.

The log of the run and the logs of the lanes stay in the clone's build folder
(``build/signoff/levels``) and are not committed.
