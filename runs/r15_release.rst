r15 Release run from a clean checkout
=====================================

``make signoff SIGNOFF_OPTIONS=--release`` ran in a fresh clone of commit 3765da4 with an empty
build folder, with the locked limits beside the clone, so that the lock check compared them. The
sign-off command applied its release bars and compared the run's figures with ``signoff.csv`` from
r14. The run took 54 minutes.

The command ended with SIGNOFF PASS: 29 checks passed, lock and record among them, and 5 had
nothing to judge (frozen, antenna, rebuilt, levels and faults), each with its reason
(``r15_release.txt``). All eight own checks passed, and the worst-path summary matched r14's line
for line.

Of the 89 figures in the two runs' reports, all but the bench's own run time (33.2 s against
33.3 s) are equal, so the layout of the release commit is the one that r14 built from commit
6cd2875, whose later commits changed documents and run records only. The clock figures of
``make clock-check`` are equal too. The README's figures therefore stand for both runs.
