Runs
====

Each row is a run that decided something. Slacks are at the SS corner in the functional mode
unless the row says otherwise, hold at the FF corner. Area is the standard-cell area without
macros. The records beside this table give the paths, causes and fixes.

====== =========================== ============ ============ ========== ========== ========== ========== =============
run    stage reached               setup WNS    setup TNS    hold WNS   overflow   DRC        cells      area (um^2)
====== =========================== ============ ============ ========== ========== ========== ========== =============
r01    synthesis, three units      -142 ps      n/a          n/a        n/a        n/a        64,320    17,873
r01    synthesis, two units        -156 ps      n/a          n/a        n/a        n/a        58,146    16,898
r02    detailed placement, three   +31.8 ps     0            -11.4 ps   n/a        n/a        71,319     n/a
r03    clock tree and repair, two  +4.4 ps      0            +3.2 ps    n/a        n/a        n/a        n/a
r03    global route, two units     n/a          n/a          n/a        2 edges    n/a        n/a        n/a
r03    routed, sign-off timing     +27.6 ps     0            +7.9 ps    n/a        0          69,192     9,697
====== =========================== ============ ============ ========== ========== ========== ========== =============

Synthesis slack is the synthesis tool's estimate before layout repair, and synthesis area counts the macros too. The r02 and r03 slacks up to
global route are the layout tool's, with ideal clocks before the tree. The routed row is the
sign-off command's, on extracted parasitics (r03, second timing run).

``signoff.csv`` holds the figures that the sign-off command recorded (``--record``) from the r03
layout; the command writes it and its record check compares later runs with it.
