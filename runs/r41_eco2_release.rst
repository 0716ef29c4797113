r41 Release 2.4's sign-off with the release bars, in r40's clone
=================================================================

After commit 44f35c5, ``make eco2-signoff SIGNOFF_OPTIONS=--release`` ran in the clone of r40,
brought to that commit, where releases 1.0 to 2.3 had just signed off. The target synthesized the
patched tree (byte-identical to the working build's netlist), found release 2.3's final layout and
release 2.4's ECO stage up to date, and ran the sign-off command with the release bars. It ended
with SIGNOFF PASS: 30 checks passed, record among them (16 of 16 items, every recorded figure of
r39 measured again), and antenna, rebuilt, levels and faults had nothing to judge. The final DEF is
r39's, byte for byte.

The project's own checks and the two-step equivalence proof followed in the same target. When
this record was written, the floorplan, clock, scan (26 items), four-state (152 items), SLVT,
utilization and band (1,877 items) checks had passed, and the views, spare, abstract and ECO map
checks and the proof had not ended, so their results in r41 are not given here; in r39 all eleven
checks passed and both proofs ended EQUIVALENT on the same layout and netlists.
