r43 Release 2.4's sign-off with the release bars in r42's clone, after the map script's change
================================================================================================

Commit af4e394 changed the spare assignment script of release 2.4 (``scripts/eco2_map.py``), which
r42 had run at commit b9fb233: it sums wire lengths term by term, so that the map does not depend on
the Python version (the README, section Building and testing). In r42's clone, brought to commit
8f0d1a4, ``make eco2-signoff SIGNOFF_OPTIONS=--release`` ran for 29 minutes. The script wrote the
ECO map again, byte-identical to r42's, so the ECO stage, whose stamp hashes the map's content, did
not run again, and the final DEF is r39's and r42's, byte for byte.

The sign-off command ended with SIGNOFF PASS: 30 checks passed, record among them (16 of 16 items),
and antenna, rebuilt, levels and faults had nothing to judge. The eleven own checks passed (the
views, spare, abstract and ECO map checks among them), and both steps of the equivalence proof ended
EQUIVALENT. Releases 1.0 to 2.3 do not read the changed script; their sign-off from a fresh clone is
r42's.
