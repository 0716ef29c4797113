r46 Whole sign-off of releases 1.0 to 2.5 from a fresh clone, with the release bars
====================================================================================

``make signoff SIGNOFF_OPTIONS=--release`` ran in a fresh clone of commit 29d880c (release 2.5 is
commit 55c23c9; the later commits change documents and run records only), with an empty build
folder and the locked limits beside the clone, and ended with exit status 0 after 168 minutes on 15
cores. It rebuilt and signed off release 1.0 and then ran the later levels in its two lanes side by
side: releases 1.1, 2.0 and 2.1 in one, releases 2.2, 2.3, 2.4 and 2.5 in the other. As in r42, the
flows and views of releases 2.0 to 2.5 were built in the same clone by ``make three-units-views``,
``make low-power-views`` and ``make fast-views spares-views eco2-views eco3-views`` (in that order)
while release 1.0 was building and signing off, so that the lanes found them up to date; their
stamps hash the same inputs as the run's own rules. Those three commands took 4, 5 and 12 minutes.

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
``seosan_mtb_eco3``          30     all passed, frozen 6/6     11 of 11        +9.4 ps   +1.9 ps
============================ ====== ========================== =============== ========= ========

Every level ended with SIGNOFF PASS, and its record check passed with 16 of 16 items, so every
figure recorded in ``runs/signoff.csv`` was measured again, release 2.5's from r45 among them. The
levels with a frozen section (releases 1.1, 2.3, 2.4 and 2.5) passed it. The command found antenna,
rebuilt, levels and faults not applicable on every level, and frozen on the four levels that have
none. The two-step proofs of releases 2.4 and 2.5 ended EQUIVALENT in both steps, as did release
1.1's proof.

Release 2.5's lane synthesized the patched tree, found its trace, map, ECO stage and views up to date
from the prebuild, and ran the sign-off command, the eleven own checks and the two-step proof. Its
final ECO map and final DEF are byte-identical to r45's, and so are the final DEFs of releases 2.3
and 2.4 to the working build's. Release 2.2's final DEF was not built in the working build this
time, so it was not compared.
