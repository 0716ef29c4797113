Runs
====

Each row is a run that decided something. Slacks are at the SS corner in the functional mode
unless the row says otherwise, hold at the FF corner. Area is the standard-cell area without
macros. The records beside this table give the paths, causes and fixes.

=== =========================== ========= ========= ======== ======== === ====== ===========
run stage reached               setup WNS setup TNS hold WNS overflow DRC cells  area (um^2)
=== =========================== ========= ========= ======== ======== === ====== ===========
r01 synthesis, three units      -142 ps   n/a       n/a      n/a      n/a 64,320 17,873
r01 synthesis, two units        -156 ps   n/a       n/a      n/a      n/a 58,146 16,898
r02 detailed placement, three   +31.8 ps  0         -11.4 ps n/a      n/a 71,319 n/a
r03 clock tree and repair, two  +4.4 ps   0         +3.2 ps  n/a      n/a n/a    n/a
r03 global route, two units     n/a       n/a       n/a      2 edges  n/a n/a    n/a
r03 routed, sign-off timing     +27.6 ps  0         +7.9 ps  n/a      0   69,192 9,697
r04 global route                n/a       n/a       n/a      5 edges  n/a n/a    n/a
r05 global route                n/a       n/a       n/a      5 edges  n/a n/a    n/a
r06 global route                n/a       n/a       n/a      1 edge   n/a n/a    n/a
r07 global route                n/a       n/a       n/a      1 edge   n/a n/a    n/a
r08 global route                n/a       n/a       n/a      1 edge   n/a n/a    n/a
r09 global route                n/a       n/a       n/a      1 edge   n/a n/a    n/a
r10 global route                n/a       n/a       n/a      1 edge   n/a n/a    n/a
r11 global route                n/a       n/a       n/a      1 edge   n/a n/a    n/a
r12 routed, ECO, sign-off       +22.1 ps  0         +3.7 ps  0        0   66,885 9,471
r13 routed, resynthesized       +11.2 ps  0         +5.1 ps  0        0   n/a    n/a
r14 whole sign-off, clean clone +22.1 ps  0         +3.7 ps  0        0   66,885 9,471
r15 release sign-off, clean     +22.1 ps  0         +3.7 ps  0        0   66,885 9,471
r16 ECO 1 on routed 1.0         +22.1 ps  0         +3.7 ps  0        0   66,922 9,475
r17 whole sign-off 1.0, clean   +22.1 ps  0         +3.7 ps  0        0   66,885 9,471
r17 whole sign-off 1.1, clean   +22.1 ps  0         +3.7 ps  0        0   66,922 9,475
r18 synthesis, three units, 2.0 -140 ps   n/a       n/a      n/a      n/a 62,825 17,736
r18 routed, repaired, 2.0       +17.4 ps  0         +5.1 ps  0 edges  0   n/a    n/a
r19 sign-off, three units, 2.0  +22.1 ps  0         +2.3 ps  0        0   72,399 10,447
r20 whole sign-off 1.0, clean   +22.1 ps  0         +3.7 ps  0        0   66,885 9,471
r20 whole sign-off 1.1, clean   +22.1 ps  0         +3.7 ps  0        0   66,922 9,475
r20 whole sign-off 2.0, clean   +22.1 ps  0         +2.3 ps  0        0   72,399 10,447
r21 power analysis, 2.0 (r20)   n/a       n/a       n/a      n/a      n/a n/a    n/a
r22 synthesis, 2.1              -265 ps   n/a       n/a      n/a      n/a 58,565 17,302
r22 routed, leakage stage, 2.1  +16.0 ps  0         +5.1 ps  0        0   n/a    n/a
r22 partial sign-off, 2.1       +23.2 ps  0         +3.8 ps  n/a      n/a n/a    n/a
r23 sign-off, 2.1               +13.9 ps  0         +3.8 ps  n/a      0   66,350 9,927
r24 sign-off, 2.1               +13.3 ps  0         +1.2 ps  n/a      0   65,788 9,896
r25 sign-off, stopped, 2.1      +21.1 ps  0         +3.8 ps  n/a      n/a n/a    n/a
r26 partial sign-off, 2.1       +29.2 ps  0         +3.8 ps  0        n/a 66,285 9,971
r27 whole sign-off 1.0, clean   +22.1 ps  0         +3.7 ps  0        0   66,885 9,471
r27 whole sign-off 1.1, clean   +22.1 ps  0         +3.7 ps  0        0   66,922 9,475
r27 whole sign-off 2.0, clean   +22.1 ps  0         +2.3 ps  0        0   72,399 10,447
r27 whole sign-off 2.1, clean   +29.2 ps  0         +3.8 ps  0        0   66,285 9,971
r28 2.1 timed at 833 ps         -23.4 ps  -15,170   met      n/a      n/a 66,285 9,971
r29 synthesis, 2.2              -162 ps   n/a       n/a      n/a      n/a 57,425 17,271
r29 detailed placement, 2.2     +25.4 ps  0         +13.2 ps n/a      n/a n/a    n/a
r29 global route, 2.2, first    n/a       n/a       n/a      1 edge   n/a n/a    n/a
r29 routed, leakage stage, 2.2  +21.8 ps  0         +5.1 ps  0        0   n/a    n/a
r30 sign-off, 2.2               +26.1 ps  0         +2.6 ps  0        0   66,104 9,974
r31 recorded sign-off, 2.2      +26.1 ps  0         +2.6 ps  0        0   66,104 9,974
r32 whole sign-off 1.0, clean   +22.1 ps  0         +3.7 ps  0        0   66,885 9,471
r32 whole sign-off 1.1, clean   +22.1 ps  0         +3.7 ps  0        0   66,922 9,475
r32 whole sign-off 2.0, clean   +22.1 ps  0         +2.3 ps  0        0   72,399 10,447
r32 whole sign-off 2.1, clean   +29.2 ps  0         +3.8 ps  0        0   66,285 9,971
r32 whole sign-off 2.2, clean   +26.1 ps  0         +2.6 ps  0        0   66,104 9,974
r33 detailed placement, 2.3     +20.7 ps  0         +13.2 ps n/a      n/a n/a    n/a
r33 first sign-off, 2.3         +27.3 ps  0         +3.0 ps  0        0   68,253 10,248
r34 global route, 2.3           n/a       n/a       n/a      1 edge   n/a n/a    n/a
r34 global route, padded spares n/a       n/a       n/a      5 edges  n/a n/a    n/a
r34 global route, density 0.60  n/a       n/a       n/a      1 edge   n/a n/a    n/a
r34 global route, target 0.80   +2.5 ps   0         -9.2 ps  0        n/a n/a    n/a
r35 recorded sign-off, 2.3      +23.9 ps  0         +2.2 ps  0        0   69,310 10,354
r36 whole sign-off 1.0, clean   +22.1 ps  0         +3.7 ps  0        0   66,885 9,471
r36 whole sign-off 1.1, clean   +22.1 ps  0         +3.7 ps  0        0   66,922 9,475
r36 whole sign-off 2.0, clean   +22.1 ps  0         +2.3 ps  0        0   72,399 10,447
r36 whole sign-off 2.1, clean   +29.2 ps  0         +3.8 ps  0        0   66,285 9,971
r36 whole sign-off 2.2, clean   +26.1 ps  0         +2.6 ps  0        0   66,104 9,974
r36 whole sign-off 2.3, clean   +23.9 ps  0         +2.2 ps  0        0   69,310 10,354
r37 ECO 2, area mapping         -227 ps   n/a       n/a      0        0   n/a    n/a
r37 ECO 2, timed mapping        -55 ps    n/a       n/a      0        0   n/a    n/a
r37 ECO 2, annealed, kept       -46.3 ps  n/a       +5.1 ps  0        0   n/a    n/a
r37 ECO 2, six fixed moves      -7.6 ps   n/a       +5.1 ps  0        0   n/a    n/a
r38 first sign-off, 2.4         +15.6 ps  0         +2.3 ps  0        0   69,310 10,354
r39 recorded sign-off, 2.4      +9.4 ps   0         +2.2 ps  0        0   69,310 10,354
r40 whole sign-off 1.0, clean   +22.1 ps  0         +3.7 ps  0        0   66,885 9,471
r40 whole sign-off 1.1, clean   +22.1 ps  0         +3.7 ps  0        0   66,922 9,475
r40 whole sign-off 2.0, clean   +22.1 ps  0         +2.3 ps  0        0   72,399 10,447
r40 whole sign-off 2.1, clean   +29.2 ps  0         +3.8 ps  0        0   66,285 9,971
r40 whole sign-off 2.2, clean   +26.1 ps  0         +2.6 ps  0        0   66,104 9,974
r40 whole sign-off 2.3, clean   +23.9 ps  0         +2.2 ps  0        0   69,310 10,354
r41 release sign-off 2.4        +9.4 ps   0         +2.2 ps  0        0   69,310 10,354
r42 whole sign-off 1.0, clean   +22.1 ps  0         +3.7 ps  0        0   66,885 9,471
r42 whole sign-off 1.1, clean   +22.1 ps  0         +3.7 ps  0        0   66,922 9,475
r42 whole sign-off 2.0, clean   +22.1 ps  0         +2.3 ps  0        0   72,399 10,447
r42 whole sign-off 2.1, clean   +29.2 ps  0         +3.8 ps  0        0   66,285 9,971
r42 whole sign-off 2.2, clean   +26.1 ps  0         +2.6 ps  0        0   66,104 9,974
r42 whole sign-off 2.3, clean   +23.9 ps  0         +2.2 ps  0        0   69,310 10,354
r42 whole sign-off 2.4, clean   +9.4 ps   0         +2.2 ps  0        0   69,310 10,354
r43 release sign-off 2.4        +9.4 ps   0         +2.2 ps  0        0   69,310 10,354
r44 first sign-off, 2.5         +9.4 ps   0         +0.8 ps  0        0   69,310 10,354
r45 recorded sign-off, 2.5      +9.4 ps   0         +1.9 ps  0        0   69,310 10,354
r46 whole sign-off 1.0, clean   +22.1 ps  0         +3.7 ps  0        0   66,885 9,471
r46 whole sign-off 1.1, clean   +22.1 ps  0         +3.7 ps  0        0   66,922 9,475
r46 whole sign-off 2.0, clean   +22.1 ps  0         +2.3 ps  0        0   72,399 10,447
r46 whole sign-off 2.1, clean   +29.2 ps  0         +3.8 ps  0        0   66,285 9,971
r46 whole sign-off 2.2, clean   +26.1 ps  0         +2.6 ps  0        0   66,104 9,974
r46 whole sign-off 2.3, clean   +23.9 ps  0         +2.2 ps  0        0   69,310 10,354
r46 whole sign-off 2.4, clean   +9.4 ps   0         +2.2 ps  0        0   69,310 10,354
r46 whole sign-off 2.5, clean   +9.4 ps   0         +1.9 ps  0        0   69,310 10,354
=== =========================== ========= ========= ======== ======== === ====== ===========

The r04 to r11 rows give the final global route of each run, after the global-route stage's own
repairs (r04_global_route.rst). r12 and r14 are the same commit's flow and give the same figures;
r12 was judged by a whole sign-off run on a copy of its layout (SIGNOFF FAIL on goals and record
only, both then mended), and r14 is the whole run from a clean clone. The r13 slacks are the layout
tool's, on extracted wires; sign-off was not run on r13. Synthesis slack is the synthesis tool's estimate before layout repair, and synthesis area counts the macros too. The r02 and r03 slacks up to
global route are the layout tool's, with ideal clocks before the tree. The routed row is the
sign-off command's, on extracted parasitics (r03, second timing run). The r18 rows are release
2.0's, the routed one with the layout tool's slacks after the repair stage on the routed design,
and r19 is the sign-off command's on the same database. r21 built nothing and analysed the power of
release 2.0's sign-off database from r20, so its row gives no figures of its own.

The r22 rows are release 2.1's first synthesis, its routed layout with the layout tool's slacks
after the leakage stage, and a partial sign-off run of that layout (power, IR, slack, clocks,
electrical and goals) from before the leakage stage existed. r23 and r24 were whole sign-off runs
of release 2.1 that ended with SIGNOFF PASS and were superseded, r23 because the leakage stage had
cost setup and two own checks failed, and r24 because its setup of +13.3 ps fell short of release
2.0's +22.1 ps. Neither was recorded. r25 was stopped after 16 of the command's checks, slack among
them, so its row gives only slacks. r26 ran eight of the command's checks (bench, size, placement,
routing, power, slack, constrained and exceptions) with ``--record`` on release 2.1's final layout,
and the project's own checks on the same database. It did not run DRC, and its overflow is that of
the flow's global route. r27 is the whole ``make signoff`` of commit 5541fe6 from a fresh clone with
the release bars, which rebuilt and signed off all four releases with their recorded figures.

r28 timed release 2.1's final layout at 833 ps in the layout tool, on the wires that the clock
check extracted, so its row gives that timer's figures, and no hold endpoint failed. The r29 rows
are release 2.2's first synthesis, its placement on ideal clocks, the first layout's global route,
which stopped the flow, and the second layout after the leakage stage, with the layout tool's
slacks. r30 and r31 are whole sign-off runs of release 2.2's final layout. r30 failed on the power
check's workload period, and r31 passed and recorded the level's figures. r32 is the whole
``make signoff`` of commit 75aa3d0 from a fresh clone with the release bars, which rebuilt and
signed off all five releases with their recorded figures. r33 is release 2.3's first layout with
its spare clusters and its first whole sign-off, which failed only because the level had no
recorded figures. r34 moved two more clusters onto ``clk_lite``, after which global routing
overflowed at the routability target of 0.85, and judged three changes at global route. r35 is the
recorded sign-off of the final layout. r36 is the whole ``make signoff`` of commit
0a32f65 from a fresh clone with the release bars, which rebuilt and signed off all six releases with
their recorded figures.

The r37 rows are trials of ECO 2's mapping and spare assignment on release 2.3's routed database,
with the layout tool's timing of the routed change in the ECO stage, whose setup reads 16 to 17 ps
worse than the sign-off's; their DRC count is the router's own check. r38 is the first whole
sign-off of a release 2.4 layout, whose map could not be made again, and r39 the recorded sign-off
of the final layout. r40 is the whole ``make signoff`` of releases 1.0 to 2.4 from a fresh clone with
the release bars; release 2.4 failed there for want of its reference netlist, and its row is r41's.
r42 is the whole ``make signoff`` of commit b9fb233 from a fresh clone with the release bars, which
rebuilt and signed off all seven releases with their recorded figures.
r43 signed off release 2.4 again with the release bars in r42's clone after a change to its map
script, which left the map byte-identical.

``signoff.csv`` holds the figures that the sign-off command recorded (``--record``): those of
``seosan_mtb`` in the whole run r14 (commit 6cd2875), those of ``seosan_mtb_eco1`` in r16 (commit
c0507bb), those of ``seosan_mtb_three_units`` in r19 (commit 971b15a), and those of
``seosan_mtb_low_power`` in r26 (commit 5020e26), on the final layout of release 2.1, and those of
``seosan_mtb_fast`` in r31, on the final layout of release 2.2, and those of ``seosan_mtb_spares``
in r35, on the final layout of release 2.3, and release 2.4's in r39. The command
writes it and its record check compares later runs with it. The r16 row is the sign-off command's,
on the ECO database.

=========================== ============================================================
record                      run
=========================== ============================================================
r01_first_synthesis.rst     first synthesis, three and two power units
r02_first_placement.rst     first placement at the target clock
r03_routing.rst             clock tree, routing and the first full sign-off run
r04_global_route.rst        r04 to r12, global route without overflow, ECO stage
r13_slices.rst              slice placement on a resynthesized netlist
r14_signoff.rst             whole sign-off run from a clean checkout, worst paths, clocks
r15_release.rst             release run of the release commit from a clean checkout
r16_eco1.rst                ECO 1 (register SLOTS) on the routed release 1.0, its sign-off
r17_release.rst             release run of both releases from a fresh clone
r18_three_units.rst         release 2.0: first synthesis, outline and layout with three units
r19_three_units_signoff.rst release 2.0: sign-off of the derivative's database
r20_release.rst             release run of releases 1.0, 1.1 and 2.0 from a fresh clone
r21_power_breakdown.rst     release 2.0: power by unit, gate duty, load duty, hold buffers
r22_low_power_layout.rst    release 2.1: first synthesis, outline, scan order, layouts
r23_low_power_signoff.rst   release 2.1: first sign-off run, SRAM gate enables, setup
r24_low_power_signoff.rst   release 2.1: second sign-off run, setup margin of the repairs
r25_low_power_signoff.rst   release 2.1: third sign-off run, stopped on a slowed port path
r26_low_power_signoff.rst   release 2.1: recorded figures, own checks, power by measure
r27_release.rst             release run of releases 1.0, 1.1, 2.0 and 2.1 from a fresh clone
r28_timing_at_833.rst       release 2.1's routed layout timed at 833 ps, by path class
r29_fast_layout.rst         release 2.2: first synthesis, outline, measures at placement, layouts
r30_fast_signoff.rst        release 2.2: first sign-off run, workload period, own checks, power
r31_fast_signoff.rst        release 2.2: recorded sign-off run
r32_release.rst             release run of releases 1.0, 1.1, 2.0, 2.1 and 2.2 from a fresh clone
r33_spares_layout.rst       release 2.3: spare insertion, first layout, first sign-off run
r34_spares_global_route.rst release 2.3: clusters on clk_lite, global-route overflow, target 0.80
r35_spares_signoff.rst      release 2.3: recorded sign-off run, own checks, power of the spares
r36_release.rst             release run of releases 1.0 to 2.3 from a fresh clone
r37_eco2_mapping.rst        release 2.4: nets, mapping, spare assignment, hold and layers
r38_eco2_first_signoff.rst  release 2.4: first sign-off run, map repeatability, the proof
r39_eco2_signoff.rst        release 2.4: recorded sign-off run, own checks, layers changed
r40_release.rst             release run of releases 1.0 to 2.4 from a fresh clone; 2.4 failed
r41_eco2_release.rst        release 2.4's sign-off with the release bars in r40's clone
r42_release.rst             release run of releases 1.0 to 2.4 from a fresh clone
r43_eco2_release.rst        release 2.4's sign-off with the release bars in r42's clone
r44_eco3_first_signoff.rst  release 2.5: trace, first map, change, first sign-off run
r45_eco3_signoff.rst        release 2.5: map without AND2 and OR2, recorded sign-off run
r46_release.rst             release run of releases 1.0 to 2.5 from a fresh clone
=========================== ============================================================
