r29 Release 2.2, first synthesis, outline, measures at placement and layout
===========================================================================

``make fast-tree`` copied release 1.0's tree to ``build/seosan_mtb_fast/tree`` and applied the three
patches of release 2.1 and ``fast/critical_paths.patch``, the measures that r28 chose: 16 copies of
the tree walker's commit, one for each word column of the mixing layer's load multiplexer, and 16
copies of the mixing layer's constant mask, one for each word. The flow then ran on that copy with
``LEVEL=seosan_mtb_fast`` at 833 ps. Three layouts were built in this run. The figures of the last
are from commit d2ad268, whose scripts equal those of the run.

Synthesis and outline
---------------------

The copy synthesized to 57,425 cells (seven of them SRAMs) and 10,416 registers, release 2.1's
10,385 with the 31 added copies, in 17,270.5 um^2 with the macros. The level had no outline in the
flow's settings, so the floorplan derived one from its netlist at 48% starting utilization and
1.3:1::

   outline derived: cells 8388.0 um2 at 48% need 17475.0 um2 free, core 530 rows of 3445 sites
   outline: core 186.030 x 143.100 um, die 188.190 x 145.260 um, cells 8388.0 um2, macros 9081.2 um2, starting utilization 47.82%

On that first floorplan the band check passed all 1,877 items, and the floorplan check passed every
item but ``outline``, which fails while a level has no fixed outline. The core of 186.030 x
143.100 um was then fixed in the flow's settings, and the die of 188.190 x 145.260 um
(27,336.5 um^2) became the goal ``die_area_um2`` of at most 27,337 um^2 in the level's sign-off
configuration. Release 2.1's die is 27,442.3 um^2. The feed points of the power straps were
generated again for the outline (``make fast-power-sources``) and came out equal to release 2.1's,
since the straps keep their pitch and the die lost less than one pitch.

Measures at placement
---------------------

Release 2.1's tree without the patch was built through detailed placement on the same outline and
settings, in a copy of the checkout, and both placements were timed at 833 ps on ideal clocks and
estimated wires (``scripts/timing_record.tcl`` with no extracted wires, endpoints under 40 ps
listed). The placement repairs aim 20 ps above the requirement, so a class's worst slack shows how
hard the repair had to work on it, and its count of endpoints under 40 ps how wide the problem was.

====================================== ===================== =====================
class                                  without the patch     with the patch
====================================== ===================== =====================
worst slack of the placement           +18.4 ps              +25.4 ps
tree walker commit into mixing layer   +18.2 ps, 385 ends    +27.2 ps, 193 ends
mixing layer constant mask             +24.0 ps, 121 ends    +25.9 ps, 25 ends
mixing layer, stage into output        +24.4 ps, 209 ends    +25.3 ps, 170 ends
power unit multipliers                 +29.4 ps, 17 ends     +26.7 ps, 10 ends
SRAM read into the mixing layer        +32.4 ps, 19 ends     +27.9 ps, 23 ends
====================================== ===================== =====================

The commit copies gained 9.0 ps on their class and halved its near-critical endpoints, and the mask
copies took 96 of its 121 endpoints out of the 40 ps band. The other classes moved by a few
picoseconds either way, as the repair spent its effort elsewhere.

Layouts
-------

The first full layout, with the placement's usual routability target of 0.9, closed the repairs on
the propagated clocks with +1.9 ps at SS (the layout tool's timer, with the 20 ps repair margin
spent). Its global route then ended with one gcell edge one track over capacity at (90.6, 60.4) um,
in the datapath south of the tightest area (104.9, 111.7) um, where 0.9% of the die stood above 100%
against 0.6% in release 2.1. The router stopped its extra rounds at the 15th of 50, as it does once
two rounds gain little, so more rounds would not have cleared it. The flow stops on any overflow.

The repairs at 833 ps leave the datapath a little fuller than release 2.1's at 889 ps, so the
level's placement was given a routability target of 0.85, which spreads cells from a lower
congestion estimate. The second layout routed without overflow (tightest area 119%, 0.7% of the
die above 100%) and with no router violation. Its flow figures:

================================= ============ ============
stage                             setup at SS  hold at FF
================================= ============ ============
detailed placement, ideal clocks  +25.4 ps     +13.2 ps
repairs on the propagated clocks  +3.6 ps      +4.7 ps
detailed route                    +21.7 ps     -3.0 ps
repairs on the routed design      +21.7 ps     +5.1 ps
leakage recovery                  +21.8 ps     +5.1 ps
================================= ============ ============

The repair on the routed design inserted 38 hold buffers. The leakage stage swapped 8,703 cells from
SLVT to LVT and 8,481 from LVT to RVT, left the 4,596 cells on port paths as they were, and took the
standard cells' leakage at SS from 1.055 to 0.721 mW (release 2.1: 0.935 to 0.660 mW). The layout
reached the GDS in 5 minutes on 8 threads, beside other runs. The sign-off of this layout is r30.
