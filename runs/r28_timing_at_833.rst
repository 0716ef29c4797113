r28 Release 2.1's routed layout timed at 833 ps
===============================================

Before any change for release 2.2, release 2.1's final layout was timed with release 2.2's
functional constraints (``constraints/func_fast.sdc``: ``clk`` at 833 ps, ``clk_lite`` at 1,666 ps,
the stream and AXI4-Lite budgets of release 2.1 and 417 ps on the other ports), setup at SS and hold
at FF, in both modes::

   make low-power-timing-record RECORD_FUNC_SDC=constraints/func_fast.sdc
   make low-power-timing-record

The second command times the same layout at 889 ps for comparison. The layout is release 2.1's,
rebuilt at commit d2ad268 and byte-identical to that of r27. The record runs in the layout tool on
the wires that the clock check extracted (``scripts/timing_record.tcl``). Each failing endpoint
counts in the class of its worst path. The register file and the AXI4-Lite ports are searched from
and to their own clocks and ports, so that a path of another class into the same register cannot
hide them.

Failing endpoints at 833 ps
---------------------------

At 889 ps no endpoint fails (sign-off setup +29.2 ps in r27). At 833 ps, 1,383 endpoints fail setup
at SS in the functional mode, with a worst slack of -23.4 ps and a total of -15,170 ps. No endpoint
fails hold at FF in either mode, and none fails setup in the shift mode. Depth counts the cell
stages after the launching register, and the cell delay includes the register's or the SRAM's
clock-to-output delay.

====================================== ========= ======== ======== ===== ========= =========
class, by start and end                endpoints worst    total    depth cell      wire
====================================== ========= ======== ======== ===== ========= =========
SRAM read into the mixing layer digest 152       -23.4 ps -1,985   15    772.6 ps  7.8 ps
mixing layer, stage into output        225       -21.9 ps -2,894   20    767.5 ps  18.5 ps
power unit multipliers                 108       -21.8 ps -1,291   15    756.5 ps  16.4 ps
lane multipliers                       158       -21.5 ps -1,402   12    754.4 ps  14.0 ps
loader, inside                         29        -18.9 ps -276     17    786.7 ps  5.4 ps
mixing layer constant mask             223       -18.4 ps -2,577   25    766.7 ps  7.8 ps
tree walker commit into mixing layer   430       -18.2 ps -4,412   22    774.6 ps  6.7 ps
constants store, inside                19        -16.5 ps -61      20    791.1 ps  1.3 ps
leaf input into loader                 10        -16.4 ps -80      11    760.9 ps  25.9 ps
constants store into lane              17        -14.5 ps -117     17    766.4 ps  2.2 ps
leaf-stream inputs                     1         -14.0 ps -14      10    390.0 ps  11.5 ps
loader into mixing layer               4         -13.2 ps -39      19    758.5 ps  7.1 ps
state store into lane                  4         -7.7 ps  -14      10    753.0 ps  19.8 ps
tree walker into level-buffer gates    2         -4.9 ps  -5       8     649.8 ps  28.1 ps
state store into leaf-input gate       1         -4.2 ps  -4       12    590.8 ps  37.0 ps
====================================== ========= ======== ======== ===== ========= =========

Wire delay is small on every worst path. The time goes into cells, and on the SRAM read 240 ps of
it is the state bank's clock-to-output delay on its typical-only view with the SRAMs' doubled
margin. The SRAM's clock also arrives 44 ps after the digest register's, through the SRAM's own
gate. Many of the cells on these paths are RVT from release 2.1's leakage stage, which swapped a
cell wherever its slack at 889 ps allowed (on the SRAM read path, a full adder and an AO32 gate of
141 ps together). The mixing layer's constant mask and the tree walker's commit are single
registers that drive 496 bits each, the mask through the round-constant AND gates and the commit
through the load multiplexer ahead of stage 1, and their worst paths carry two to five more stages
than the datapath paths beside them. ``m_node_tready`` has no failing endpoint.

``clk_lite``
------------

========================================= ========= ========= ======
class                                     at 889 ps at 833 ps change
========================================= ========= ========= ======
AXI4-Lite inputs into the register file   +200.2 ps +88.2 ps  -112.0
register file, ``clk_lite`` to itself     +1,612.3  +1,500.3  -112.0
core registers into the register file     +137.2 ps +81.2 ps  -56.0
register file into core registers         +332.7 ps +276.7 ps -56.0
hold at FF, AXI4-Lite inputs              +5.9 ps   +5.9 ps   0
========================================= ========= ========= ======

Paths within ``clk_lite`` lose 112 ps and paths that cross to or from ``clk`` lose 56 ps. The worst
AXI4-Lite path, ``s_axil_araddr[10]`` into ``rdata_q[22]`` through 12 stages, keeps +88.2 ps.

Measures chosen
---------------

The RTL measures go where a single register drives a wide group of bits, since that cost is fixed
by the structure and no sizing removes it. Every other class is left to the flow at 833 ps
(synthesis, the repairs with the level's 20 ps margin, and a leakage stage that keeps 26 ps), since
each misses by at most 23.4 ps and most of its cells can still be made faster. No measure changes a
latency, so the slot schedule, the state-bank access table and the constants memory's read phase
stay release 2.1's.

====================================== ================================================ ==============
class                                  measure                                          estimate
====================================== ================================================ ==============
tree walker commit into mixing layer   a copy of the commit for each of the 16 word     +20 ps, the
                                       columns (``fast/critical_paths.patch``)          buffer stages
mixing layer constant mask             a copy of the mask for each word (same patch)    +20 ps
SRAM read into the mixing layer digest flow: LVT in place of the stage's RVT cells, and  +28 ps
                                       sizing
mixing layer, stage into output        flow, the third stage held in reserve            +20 ps
power unit multipliers                 flow, the rebalance of the three stages held in  +20 ps
                                       reserve
lane multipliers                       flow, the fourth stage held in reserve           +20 ps
other classes                          flow                                             +15 ps
``clk_lite``, ``m_node_tready``        none, no failing endpoint                        n/a
====================================== ================================================ ==============

The estimate for the copies is the delay of the buffer stages that a 496-load net needs, and for
the flow classes the gain of LVT over RVT (about a fifth of an RVT cell's delay) on the cells
swapped for leakage, with sizing. The registered half-sum read was not chosen, since it moves the
state bank's read one cycle earlier in the access table and adds 248 flops. Run r29 gives the
measured figures.
