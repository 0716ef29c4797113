r18 Release 2.0, first synthesis, outline and layout of the three-unit derivative
=================================================================================

``make three-units-tree`` copied release 1.0's tree to ``build/seosan_mtb_three_units/tree``,
applied ``eco/slots.patch`` and ``three_units/power_units.patch``, and wrote the derivative's design
description with ``+power_units=3`` on each of its twelve bench runs. The flow then ran on that copy
with ``LEVEL=seosan_mtb_three_units``, from synthesis to GDS, with the same scripts as release 1.0.
The figures below are from commit f9bf518, whose scripts equal those of the run.

Synthesis
---------

The copy synthesized to 62,825 cells (seven of them SRAMs) and 10,385 registers, 17,736.349 um^2
with the macros, and the synthesis tool estimated the worst slack at -140.3 ps before layout repair
(its own summary is kept in ``tools/log_excerpts/r18_synthesis.txt``). The synthesis log counts the
power units that reached the netlist and stops on another count than the level's:

::

   power units 3, 3 expected for seosan_mtb_three_units

The same script, told the derivative's level and given release 1.0's RTL, stopped with
``error: the netlist holds 2 power units, level seosan_mtb_three_units has 3`` (exit 1). The first
synthesis of three units in r01 gave 64,320 cells before the changes of DR-18 and ECO 1, and
release 1.1's copy gives 57,586, so the third unit costs 5,239 cells. The design is neither padded
nor cut to meet the plan's estimate of about 64,500.

Outline
-------

The derivative had no outline in the flow's settings, so the floorplan derived one from its
netlist, with 48% starting utilization at 1.3:1 in whole rows and sites rounded up:

::

   outline derived: cells 8853.8 um2 at 48% need 18445.4 um2 free, core 539 rows of 3504 sites
   outline: core 189.216 x 145.530 um, die 191.376 x 147.690 um, cells 8853.8 um2, macros 9081.2 um2, starting utilization 47.97%
   state banks: column

The core is high enough for a level buffer over a state bank (130.8 um), so both macro columns
keep release 1.0's arrangement. The placed design then passed the band check (1,877 items) and
every item of the floorplan check but ``outline``, which fails while no outline is fixed for the
level. The outline was fixed at this floorplan in the flow's settings and in the derivative's
sign-off configuration as the goal ``die_area_um2`` of at most 28,265 um^2 (28,264.3 um^2, 6.9%
more than release 1.0). Every stage was then built again with it fixed, with the same result.

The band and floorplan checks, told the derivative's three units, were run on release 1.0's
two-unit placement (``make test-unit-count``). Both failed on the unit count:

::

   FAIL power_units            2 in the netlist, 3 expected for seosan_mtb_three_units

Layout
------

The placement picture shows 22 register columns across the 31 bands, the three power units'
multipliers beside words 0 to 7. The congestion map of OpenROAD's global route on the clock-repaired
design (``r18_congestion.png``, drawn by ``scripts/congestion_picture.tcl`` with gcells under 90% of
their adjusted capacity left out) shows only scattered gcells in the bands, the macro columns'
crossing layers and the constants memory, as in release 1.0, so no setting was changed. The flow reached GDS in 3 minutes 41 seconds on 8 threads with
no change to any script or setting. Slacks are the layout tool's in ps, with 5% OCV and the
specification's uncertainties.

============================= ============ ============ ============ ============
stage                         SS setup     SS hold      FF hold      overflow
============================= ============ ============ ============ ============
detailed placement (ideal)    +28.0        +13.0        n/a          n/a
clock tree and repair         +3.1         +14.1        +4.5         n/a
global route                  -2.4         +5.6         -1.4         0
detailed route                +17.4        -16.1        -1.7         n/a
repair on the routed design   +17.4        +6.6         +5.1         n/a
============================= ============ ============ ============ ============

The tree has 436 buffers over 10,392 sinks, with a latest arrival of 272.4 ps at SS. The repair
on the routed design added 96 hold buffers and routed them without violations. Release 1.0's
flow reached +32.0 ps after placement and +22.1 ps at sign-off, so the third unit and the wider
bands cost little slack.

Release 1.0 was built again after the settings gained the level table: its netlist, its placed
DEF and its final DEF are byte-identical to those of r14.
