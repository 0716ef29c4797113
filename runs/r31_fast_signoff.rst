r31 Release 2.2, recorded sign-off
==================================

``make fast-signoff SIGNOFF_OPTIONS=--record`` repeated the whole sign-off of release 2.2's final
layout (the layout of r29 and r30, unchanged) with the workload at 833 ps, and then the project's
own checks. The command ended with SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record had nothing to judge, the last because ``--record`` writes the figures
instead of comparing them::

   PASS  power        3 of 3 items passed, 1080 s
   PASS  ir           2 of 2 items passed, 1556 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS seosan_mtb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 14 figures are release 2.2's rows of ``signoff.csv``. Every figure equals r30's where r30 had
it: setup +26.1 ps at SS, hold +2.6 ps at FF, 57,418 cells synthesized and 66,104 placed,
9,973.7 um^2 of standard cells, a die of 27,336.5 um^2 against the goal of 27,337 um^2, 140 and
35,700 cycles, 28 of 30 mutants and 20 of 20 in control logic caught, 99.8% of lines and 99.3% of
branches covered, and a port skew of 13.2 ps. Power on the workload at SS is 43.77 mW against the
goal of 44.85 mW, and the static IR drop 0.80% (5.0 mV), as in r30's repeat. Both rest on the
typical-only SRAM views and are estimates.

The project's own checks then passed 8 of 8 on the same database, with the figures of r30, and
``make fast-worst-paths`` listed the same worst paths: the leaf stream's gate enable from
``s_leaf_tvalid`` at +26.1 ps in setup at SS, and the scan hop into ``u_node_out.skid_user_q[8]``
at +2.6 ps in hold at FF.
