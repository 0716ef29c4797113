r04 to r12 Global route without overflow
========================================

These runs took the layout from the r03 flow, which started detailed routing with two gcell edges
over capacity, to a flow whose global route ends with none. Each run changed one cause and was
judged at global route. All ran on the RTL with the constants-store select written out over its ten
entries and on the outline fixed at RTL freeze (core 182.898 x 140.67 um), with 8 threads. The
count is that of the router's congestion report, first after the global route of the clock-repaired
placement and then, up to r11, after the repairs that the global-route stage made on the routed
estimates.

``r04_congestion_before.png`` and ``r04_congestion_after.png`` show the routing congestion of the
r04 and r12 placements as routed by OpenROAD's own global router with the flow's layer
adjustments, coloured where a gcell reaches 90% of its adjusted capacity, with white crosses on the
five edges that the flow's router left over capacity in r04 (``scripts/congestion_picture.tcl``).
They are not the layout tool's own routes. In r04, 449 gcells of the east channel and 195 of the
west one reached 90%. In r12 the channels hold no cells and none of their gcells do, and 606 gcells
outside the macros reach 90% against 1,579 before. Rows over the macros read 90% or more in both,
since only M5 to M7 are free there.

====== ====================================================== ========= ========= ===========================================
run    change                                                 first     final     edges over capacity
====== ====================================================== ========= ========= ===========================================
r04    RTL fix and fixed outline, r03 flow                    1         5         three in the channel between state bank 1
                                                                                  and the level buffers above it, two at the
                                                                                  pin edge of level buffer high0
r05    soft placement blockage over both column channels      2         5         all at state bank 1's pin edge, over the
                                                                                  macro (capacity 3 to 8, M6 only)
r06    M6 straps at 8.64 um instead of 4.32 um                2         1         first at the bank's bottom corner in the
                                                                                  die margin, final one M4 edge in the datapath
r07    state banks 1.08 um above the south core edge          1         1         state bank 1's pin edge at y 4.0 um, bank read
                                                                                  data and scan nets crossing the macro on M6
r08    strips outside the macro columns at 30% density        1         1         one M2 edge in the datapath; 0.2% of the die
                                                                                  above 100% of routable capacity, from 3.7%
r09    router rounds against overflow given (50)              1         1         the same M2 edge
trial  global route without timing priority                   1         3         datapath M2
trial  incremental route around the repairs                   1         1         datapath M2
r10    full adders padded by one site on each side            0         1         one M2 edge among OA222 cells, after the
                                                                                  global-route stage's repairs
trial  cells around the final overflow padded, routed again   0         1         cells moved 1.7 um in all, edge unchanged
r11    six-input AND-OR cells padded as well                  1         1         datapath M2
r12    no repair in the global-route stage (ECO stage after   0         none      none, and none after the ECO stage's
       detailed routing)                                                          incremental route
====== ====================================================== ========= ========= ===========================================

Causes and fixes
----------------

The SRAMs bring their pins out on M4 along one edge, and they block M1 to M4. Wires that cross a
macro have only M6 horizontally, and the core grid's M6 straps took about a fifth of its tracks at
4.32 um. The node and leaf stream ports lie beside the bands, and so beside the state banks, and
about 1,750 datapath cells were placed in each strip between a state bank and the core edge, so that
their nets crossed the bank as well. The channel between a bank and the level buffers above it
carried the ports' wires and both macros' pin fan-out while cells took its lower tracks. The static
IR drop of r03 (0.41% against 3%) showed that the grid could spare half its M6 straps.

In the datapath the last single M2 edges sat among clusters of full adders and six-input AND-OR
cells. Padding the full adders cleared the first global route. The stage's own repairs then sized
up about 20,000 cells and added 600 buffers for the routed estimates, and every time a single M2
edge ended over capacity among them. Padding more cell types moved the hot spot rather than removing
it (r11), and padding cells at the edge after the repair moved them too little.

The flow keeps the changes of r05 to r10 and r12. The global-route stage routes the repaired
placement of the clock stage and stops on any overflow. The repairs on routed wires moved to the ECO
stage, which works on extracted parasitics after detailed routing and routes the nets it touches
incrementally, stopping on overflow too. In r12 the detailed route left hold at -9.7 ps (FF), and
the ECO stage added 89 hold buffers and resized one cell, routing 180 nets again.

====================================== ============ ============
figure                                 r03          r12
====================================== ============ ============
global route overflow, final           2 edges      0
setup WNS after detailed route, SS     +26.0 ps     +12.3 ps
hold WNS after the last repair, FF     +8.4 ps      +5.1 ps
router violations                      0            0
====================================== ============ ============

Setup after routing is 14 ps lower than in r03, whose global-route stage had repaired setup on the
routed estimates. It still meets with margin, and the ECO stage repairs setup first if a later
netlist misses.
