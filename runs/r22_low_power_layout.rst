r22 Release 2.1, first synthesis, outline and layout of the low-power level
===========================================================================

``make low-power-tree`` copied release 1.0's tree to ``build/seosan_mtb_low_power/tree`` and applied
``eco/slots.patch``, ``three_units/power_units.patch`` and ``low_power/clock_gates.patch``. The flow
then ran on that copy with ``LEVEL=seosan_mtb_low_power``. Three layouts were built in this run; the
figures of the last are from commit cdcdba3, whose scripts equal those of the run.

Synthesis
---------

The copy synthesized to 58,565 cells (seven of them SRAMs) and 10,385 registers, 17,301.923 um^2 with
the macros, against 62,825 cells and 17,736.3 um^2 for release 2.0. The netlist holds 138 clock
gates, release 2.0's eleven and the patch's 127. The estimate of the worst slack fell from -140.3 to -265.5 ps on the lane's ``beta_step_q`` path,
whose logic the patch does not touch. It is the synthesis tool's estimate with ideal clocks and
fan-out wires, and placement met it as in release 2.0. The synthesis tool's own summary is kept in
``tools/log_excerpts/r22_synthesis.txt``, and the synthesis log counted the level's power units:

::

   power units 3, 3 expected for seosan_mtb_low_power

Outline
-------

The level had no outline in the flow's settings, so the floorplan derived one from its netlist at
48% starting utilization and 1.3:1:

::

   outline derived: cells 8419.4 um2 at 48% need 17540.3 um2 free, core 531 rows of 3452 sites
   outline: core 186.408 x 143.370 um, die 188.568 x 145.530 um, cells 8419.4 um2, macros 9081.2 um2, starting utilization 47.72%

The first placement passed the band check (1,877 items) and every item of the floorplan check but
``outline``, which fails while no outline is fixed. The macros kept release 2.0's columns,
orientations and channels, and the pins their sides, layers and order. The outline was fixed at
this floorplan in the flow's settings and, as the goal ``die_area_um2`` of at most 27,443 um^2
(27,442.3 um^2, 2.9% less than release 2.0), in the level's sign-off configuration.

Clock gates and scan order
--------------------------

In the first layout the placer left each new gate beside its enable logic, up to 62 um from the
centre of its flops, while a lane word's 31 flops stand in one column 81 um high. The clock tree
stage now moves every gate of the level to the centre of its clock pins before the tree is built,
the gates above other gates last (133 and 5 gates).

The first layout also stitched each half strip of a scan chain one gate's flops at a time. That cut
the hops across gates but sent each chain up and down every word's column. At detailed placement the
scan wire grew from release 2.0's 30.4 mm to 51.1 mm, 34.5 mm of it vertical, and global routing
ended with one M3 edge over its adjusted capacity (M3 at 45.3% against 2.0's 41.2%). Orders were
then compared on the flops and clock nets of that global placement, without a layout run:

========================================= ============ ==================
order of each half strip                  scan wire    hops across gates
========================================= ============ ==================
release 2.0's, by height                  29.3 mm      5,898
one gate's flops at a time                52.3 mm      666
by gate within 10 um windows              31.8 mm      1,957
by gate within 20 um windows              35.3 mm      1,380
nearest neighbour, 10 um per gate change  24.4 mm      1,168
========================================= ============ ==================

The nearest-neighbour order, in which a hop onto another gate's flops costs 10 um of wire and a step
against the half strip's direction counts double, gives both less wire and a fifth of the hops
across gates. In the layout it took 27.1 mm with 1,138 hops across gates out of 10,369.

Global routing of that layout ended without overflow, but the stage failed on the first layout's
congestion report, which the router writes only where congestion is left. The stage now deletes the
report before routing, and the routing check likewise deletes its report before it runs.

Layout
------

Slacks are the layout tool's in ps, with 5% OCV and the specification's uncertainties.

============================= ============ ============ ============ ============
stage                         SS setup     SS hold      FF hold      overflow
============================= ============ ============ ============ ============
detailed placement (ideal)    +21.5        +13.7        n/a          n/a
clock tree and repair         +19.2        +9.3         +4.2         n/a
global route                  -10.2        +5.4         -3.6         0
detailed route                +16.0        -2.6         -1.3         n/a
repair on the routed design   +16.0        +7.9         +5.1         n/a
leakage recovery              +16.0        +7.9         +5.1         n/a
============================= ============ ============ ============ ============

Detailed routing and the repair on the routed design ended with no violation. The routed layout has
1,085 hold buffers, against 2,164 in release 2.0. The clock repair added 1,060 of them (2.0: 2,068).
The flow reached GDS in 4 minutes 42 seconds on 8 threads, beside other runs.

Leakage recovery
----------------

The new stage on the routed design swapped cells with slack to a slower flavour on the same
footprint, keeping setup at its slack before the stage (16.0 ps):

::

   leakage before: 0.9793 mW in standard cells at func_slow
   _ASAP7_75t_SL to _ASAP7_75t_L: 13457 candidates, 8488 swapped, 1439 taken back, setup 16.0 ps
   _ASAP7_75t_SL to _ASAP7_75t_L: 4969 candidates, 1010 swapped, 213 taken back, setup 16.0 ps
   _ASAP7_75t_L to _ASAP7_75t_R: 23320 candidates, 9511 swapped, 2146 taken back, setup 16.0 ps
   _ASAP7_75t_L to _ASAP7_75t_R: 13809 candidates, 907 swapped, 929 taken back, setup 16.0 ps
   leakage after _ASAP7_75t_L to _ASAP7_75t_R: 0.6122 mW in standard cells at func_slow

Registers, clock gates and the clock network stay LVT. The wires are unchanged, and the router's
check found no violation after the swap.

Partial sign-off before leakage recovery
----------------------------------------

``signoff run --only power,ir,slack,clocks,electrical,goals`` judged the routed layout before the
leakage stage existed. Electrical, slack, power, clocks and IR passed. Goals failed only because a
partial run measures no bench figures.

============================= ============ ============
figure                        release 2.0  first 2.1
============================= ============ ============
power on the workload at SS   64.14 mW     42.63 mW
setup at SS                   +22.1 ps     +23.2 ps
hold at FF                    +2.3 ps      +3.8 ps
clk insertion at SS           260.8 ps     251.1 ps
static IR drop                0.91%        0.79%
============================= ============ ============

The sign-off run of the level is r23. The layout picture of this run is ``doc/layout_low_power.png``
(``make low-power-layout-picture``).
