Seosan-MTB integration
======================

Each slice is one hard block ``seosan_mtb``, placed sixteen times on the chip beside the NTT
engines. Leaf digests enter on the west edge and nodes leave on the east edge, and the clock,
AXI4-Lite, resets and scan come in on the north edge. The ports and their protocols are given in
*Seosan-MTB interface*, and the function in *Seosan-MTB specification*. The figures below are
those of release 1.0, from run r14, the whole sign-off run of commit 6cd2875 from a clean checkout,
unless a row says otherwise. The section Release 1.1 gives what the ECO of that release changed,
the section Release 2.0 the derivative with three power units, the section Release 2.1 that
derivative with its power recovered, the section Release 2.2 release 2.1 closed at 1.2 GHz,
the section Release 2.3 release 2.2 with spare cells in its base layers, the section Release
2.4 release 2.3 with the field PEAK in SLOTS, made in its metal and via layers alone, and the
section Release 2.5 release 2.4 with a fifth bit in the walker's counts of compressions in flight,
made the same way.

Release 2.5
-----------

Release 2.5 is release 2.4 with each of the tree walker's two counts of compressions in flight
widened from four bits to five, made by ECO 3 in the metal and via layers alone. Releases 1.0 to
2.4 free an aborted subtree's level-buffer half too early when the subtree is aborted while it
holds all 15 channels, and then send wrong nodes under the next subtree's tag with no error flag
(*Seosan-MTB releases*, section Release 2.5). A source that loses one TLAST, or ends a subtree cut
short by ``rst_n`` with an early TLAST, can cause it, so a top that carries an earlier release
takes release 2.5 or keeps every subtree whole. The ECO stage took release 2.4's final routed
database, connected 40 of the spare cells that release 2.4 leaves free and routed again the 65 nets
that the change touches, with no placement step. The sign-off command's frozen check compared the
final layout with release 2.4's final DEF and found no change of base layers, clock tree, ports,
pins, pin order or outline, and its goals found no cell added, removed, moved or resized. A top
therefore takes release 2.5 in place of release 2.4 at the same pins, and it must replace every view.
The ports, the register map, ID, the clocks, the port budgets and the throughput in cycles are
release 2.4's, so software cannot tell the two releases apart by their registers.

The figures of release 2.5 come from run r45, the sign-off of its final layout with ``--record``
(``make eco3-signoff``), and from the project's own checks on the same layout in that run. The
sign-off command ended with SIGNOFF PASS with 29 checks passed. The testbench's twelve runs passed
on the patched RTL and on the synthesized and final netlists, with 99.8% of lines and 99.3% of
branches covered and 28 of 30 mutants caught, and the equivalence checks against the synthesized
netlist and against the RTL passed. The own checks passed 11 of 11 (``runs/r45_eco3_signoff.rst``).
Setup at SS meets by 9.4 ps on release 2.4's path into ``u_axil_regs.rdata_q[10]``, and the
change's own paths meet by 76.5 ps in the layout tool's routed timing.

The views are built by ``make eco3-views`` under ``build/seosan_mtb_eco3/views``, with the same
names as release 2.4's, and read back by ``make eco3-views-check``, which passed its 20 items. The
abstract and the SDC files of both modes are equal to release 2.4's byte for byte, and
``make eco3-lef-compare`` found the outline, all 686 pins and all 26 obstruction lines equal. The
GDS, the netlists (69,317 instances with 7 macros), the Liberty models and the SPEF (75,497 nets,
38 more than release 2.4, the outputs of the change's gates) are new.

Clocks and timing model
~~~~~~~~~~~~~~~~~~~~~~~

No clock net is among the 65 nets that the ECO stage routed again, and ``make eco3-clock-check``
gave release 2.4's insertion delays, skews and divider offsets at SS, TT and FF in both modes (the
tables of the section Release 2.4, Clocks), so the top balances release 2.5 to the same figures.
Compared table by table with release 2.4's, the Liberty views' delays and constraints at SS, TT and
FF differ by 0.1 ps at most (clock-to-output arcs of ``m_node_tdata``), so the table of the section
Release 2.4, Timing model, holds for release 2.5. The views check found the model optimistic against its
routed netlist by at most 0.7 ps at SS and 0.2 ps at FF (``scan_in[8]`` hold), as for release 2.4.

Hold at FF meets by 2.3 ps in ``func`` (a scan hop between the spare flops ``spare_c54_flop_1`` and
``spare_c47_flop_1``) and by 1.9 ps in ``shift`` (``s_leaf_tdata[4]`` into
``u_leaf_in.head_data_q[4]``), against 2.2 and 2.3 ps in release 2.4. The leaf-stream path has
release 2.4's data and capture clock delays. The sign-off times the input from the arrival of a
register that it takes at the mean clock arrival, and it took other registers in release 2.5, 0.3
ps later in ``func`` and 0.3 ps earlier in ``shift``. Flat timing of the top at FF was not run.

Power
~~~~~

On the workload at SS the block takes 44.72 mW, as release 2.4, against the goal of 44.85 mW, and
the static IR drop is 0.81% (5.1 mV). The two registers were clocked already as spare flops, and the
change's gates switch only with the walker's commits and finishes. The SRAM figures and the IR drop
rest on the abstract, typical-only SRAM views and are estimates.

Fifth-bit registers and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifth bits are held in two spare scan flops of release 2.3 on the ungated ``clk``, at their
places and on their scan chains. Each keeps its clock pin, SE and scan input, and only D moves from
the tie net to the bit's next state. The register takes its inverted output from the flop's ``_qn``
net, which still feeds the next flop on the chain. A spare flop has no reset pin, so the bit clears
synchronously through spare gates from the walker's clear of its context, which carries
``u_clock_reset.core_reset_q``, the registered reset of the ``clk`` domain.

========= =========================== ==================== ==================== ===== ========
context   register                    spare flop           x, y (um)            chain position
========= =========================== ==================== ==================== ===== ========
0         ``inflight_top_q[0]``       ``spare_c5_flop_1``  115.263, 8.235       11    372
1         ``inflight_top_q[1]``       ``spare_c76_flop_1`` 117.693, 4.455       11    382
========= =========================== ==================== ==================== ===== ========

ECO 3 used 40 spares: the two flops and 38 gates (16 NAND2, 10 INV, 8 NOR2, 2 OAI22, 2 XOR2), no
AND2 or OR2, no tie cell, no flop on ``clk_lite`` and no hold buffer. With the 55 spares of ECO 2,
1,867 of release 2.3's 1,962 spares are left. ``doc/eco3_map.csv`` holds the final ECO map, one line
for each used spare. The ECO map check (``make eco3-map-check``) passed all 14 items, and the spare
check of r45 (``make eco3-spare-check``) passed all 26 items with the spares of both changes apart.
Its reach lines give, for the free spares, 35,369 sites farther than 20 um from a free AND2, 19,465
from a free OR2, 10,483 from a free OAI22, 3,532 from a free NAND2 (at most 25.7 um, beside the
walker) and 38 from a free MAJ. The 20 um rule is one of release 2.3's base.

Release 2.4
-----------

Release 2.4 is release 2.3 with the field PEAK in SLOTS, made by ECO 2 in the metal and via layers
alone. The ECO stage took release 2.3's final routed database, connected 55 of its spare cells to
the new logic and routed again the 91 nets that the change touches, with no placement step. Every
cell, every fill cell, the clock tree's cells and sinks, the outline, the pins, the macros and the
power grid are release 2.3's. The sign-off command's frozen check compared the final layout with
release 2.3's final DEF and found no change of base layers, clock tree, ports, pins, pin order or
outline, and its goals found no cell added, removed, moved or resized. A top therefore takes release
2.4 in place of release 2.3 at the same pins, and it must replace every view. The clocks, the port
budgets and the throughput in cycles are release 2.3's. The workload run of the testbench in r39
measured one compression every 140 cycles and one subtree root every 35,700 cycles, as for release
2.3.

The figures of release 2.4 come from run r39, the sign-off of its final layout with ``--record``
(``make eco2-signoff``), and from the project's own checks on the same layout in that run. Run r37
holds the trials that chose the change's nets, mapping, spare assignment and hold buffers. The
sign-off command ended with SIGNOFF PASS. It passed 29 checks, and antenna, rebuilt, levels, faults
and, in a recording run, record had nothing to judge. The testbench's twelve runs passed on the
patched RTL and on the synthesized and final netlists, with 99.8% of lines and 99.3% of branches
covered and 28 of 30 mutants caught (93.3%), and the equivalence checks against the synthesized
netlist and against the RTL passed. Setup at SS meets by 9.4 ps, on a path of the change from the
slot pointer ``u_state_store.release_pointer_q[0]`` into ``u_axil_regs.rdata_q[10]`` (PEAK bit 2).
That path touches no SRAM, so its slack is not an estimate. The next paths are the change's into
``rdata_q[9]`` (+14.0 ps) and release 2.3's read of state bank 0 into the mixing layer's digest
register (+23.9 ps), which starts at an SRAM and is an estimate. The own checks passed 11 of 11, as
follows.

========================== ================================================================
own check                  result in r39
========================== ================================================================
floorplan                  44 items, every one of the 10,634 scan flops on ``scan_en`` and
                           on a chain
clock                      SS, TT and FF in both modes, see Clocks below
scan                       26 items, 16 chains of 664 or 665 flops, each shifting its
                           pattern in the recorded order
four-state                 152 items, 10 control outputs, 138 clock gates and PEAK's
                           registers and next state known after reset
SLVT share                 9.96% of the standard cells, limit 28%
utilization                2 items, 59.03% after routing
band                       1,877 items
views                      see Outline, pins and views and Timing model below
spare                      26 items, see Spare cells below
abstract                   as release 2.3's, see Outline, pins and views below
ECO map                    13 items, 6 registers of 8 and 49 gates of 60, see Spare cells
                           below
========================== ================================================================

Release 2.3's figures are those of its section. The views are built by ``make eco2-views`` under
``build/seosan_mtb_eco2/views``, with the same names as release 2.3's, and read back by
``make eco2-views-check``.

PEAK
~~~~

SLOTS (0x018) holds PEAK in bits 13:8 beside COUNT in bits 5:0. PEAK is the greatest COUNT in any
``clk`` cycle since the last core reset, 0 to 32. A core reset clears it, and it reads 0 while
CORE_RESET is 1. An AXI4-Lite reset (``s_axil_aresetn``) leaves it as it is. COUNT and PEAK of one
read come from the same cycle, and that cycle's COUNT is included in PEAK. Bits 7:6 and 31:14 read
0, and writes of SLOTS are ignored. *Seosan-MTB interface*, section Register map, gives the field,
and *Seosan-MTB specification*, section Slot release, how it is kept.

PEAK is held in six spare scan flops of release 2.3 on the ungated ``clk``, at their places and on
their scan chains.

========= ============= ==================== ==================== ===== ========
SLOTS bit register      spare flop           x, y (um)            chain position
========= ============= ==================== ==================== ===== ========
8         ``peak_q[0]`` ``spare_c72_flop_0`` 97.605, 142.425      9     3
9         ``peak_q[1]`` ``spare_c64_flop_1`` 84.645, 128.115      7     26
10        ``peak_q[2]`` ``spare_c64_flop_0`` 84.375, 127.845      6     589
11        ``peak_q[3]`` ``spare_c72_flop_1`` 98.253, 142.965      9     470
12        ``peak_q[4]`` ``spare_c65_flop_0`` 98.199, 128.385      9     14
13        ``peak_q[5]`` ``spare_c63_flop_1`` 69.741, 128.385      4     326
========= ============= ==================== ==================== ===== ========

Each flop keeps its clock pin on its leaf of the ungated tree, SE on the buffered ``scan_en`` and
its scan input, and only D moves from the tie net to PEAK's next state. The register takes its
inverted output from the flop's ``_qn`` net, which still feeds the next flop on the chain, so the
chain order of release 2.3's spare map holds. A spare flop has no reset pin, so PEAK clears
synchronously through spare gates from ``u_clock_reset.core_reset_q``, the registered reset of the
``clk`` domain that the six registers belong to. No register of the change is on ``clk_lite``, so
``u_clock_reset.lite_reset_q`` is not used. Each ECO register is therefore reset from its own
domain's registered reset, as the section Release 2.3, Spare cells, asks (*Seosan-MTB design
review*, DR-41). The testbench's single-reset runs (``reset_core``, ``reset_lite`` and
``reset_both``) passed on the RTL and on both netlists in r39.

ID reads 0x4D544231 as in every release, and software tells release 2.4 from the earlier releases by
SLOTS. A read with COUNT above 0 and PEAK at 0 comes from release 2.3 or earlier, because those
releases read bits 13:8 as 0 and PEAK in release 2.4 is never below the COUNT of the same read
(*Seosan-MTB design review*, DR-53). A read with both fields at 0 can come from any of them, so
software reads SLOTS while a subtree is in flight. Release 1.0 answers a read of SLOTS with SLVERR.

Outline, pins and views
~~~~~~~~~~~~~~~~~~~~~~~

``make eco2-lef-compare`` compared the abstract with release 2.3's and found the outline
(188.19 x 145.26 um), all 686 pins (684 signals and the two supplies) and all 26 obstruction lines
equal. The abstract and the SDC files of both modes are equal to release 2.3's byte for byte. The
GDS, the netlists, the Liberty models and the SPEF are new, and the top replaces the views as one
set. They are read back as follows in r39.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - view
     - file under ``build/seosan_mtb_eco2/``
     - read back in r39
   * - GDS, merged, with fill
     - ``final/seosan_mtb.gds``
     - by the sign-off command's DRC and LVS
   * - LEF abstract
     - ``views/seosan_mtb.lef``
     - as release 2.3's, see above
   * - netlist, without and with supply pins
     - ``views/seosan_mtb.v``, ``views/seosan_mtb_power.v``
     - 69,317 instances with 7 macros, as release 2.3, ports as in the abstract
   * - Liberty, SS, TT and FF
     - ``views/seosan_mtb_{slow,typical,fast}.lib``
     - 684 pins each
   * - SPEF, each corner
     - ``views/seosan_mtb_{slow,typical,fast}.spef``
     - 75,459 nets (49 more than release 2.3), 1,753 drivers without parasitics (49 fewer), none
       of them with a load
   * - SDC, ``func`` and ``shift``
     - ``views/seosan_mtb_{func,shift}.sdc``
     - ``clk`` and ``clk_lite`` in ``func``, ``clk`` in ``shift``

The 49 nets that the SPEF gains are the outputs of the 49 spare gates that the change uses, which
had no net in release 2.3.

Clocks
~~~~~~

``clk`` reaches 10,547 sinks in ``func`` (10,540 registers, 208 of them spare flops with the six
PEAK registers among them, and the seven SRAMs) and 10,640 in ``shift``, and ``clk_lite`` reaches
93 sinks, ten of them spare flops, through release 2.3's tree. ``make eco2-clock-check`` on the
extracted routed layout of r39, one mode and corner a session, gave these insertion delays.

============ ====== ====== ======== ======== ======== ======= ======== ===================
clock        mode   corner minimum  mean     maximum  skew    divider  skew with divider
============ ====== ====== ======== ======== ======== ======= ======== ===================
``clk``      func   SS     231.0    258.9    273.7    42.7    38.3     235.4
``clk``      func   TT     175.5    192.3    205.3    29.9    28.3     177.0
``clk``      func   FF     142.5    154.9    167.0    24.5    22.5     144.5
``clk_lite`` func   SS     318.8    320.4    321.6    2.8
``clk_lite`` func   TT     225.7    226.4    227.5    1.7
``clk_lite`` func   FF     171.4    172.0    173.1    1.8
============ ====== ====== ======== ======== ======== ======= ======== ===================

All figures are in ps. In ``shift`` the figures of ``clk`` equal ``func``'s at SS and TT, and at FF
the mean is 0.1 ps earlier. The specification's limits are met at SS. No clock net is among the 91
nets that the ECO stage routed again, and the comparison of the two final DEFs found no other net
changed, so the tree keeps release 2.3's wires. The change's new wires run beside some of its nets,
whose extracted capacitance therefore changes, and the arrivals move as follows against release 2.3
(*Seosan-MTB design review*, DR-50). The minimum and mean arrivals of ``clk`` move by 0.1 ps or less
in each corner, its maximum not at all, and its skew stays 42.7 ps at SS with ``spare_c106_flop_1``
the earliest sink. The mean arrival of ``clk_lite`` is 1.0 ps later at SS, 0.7 ps at TT and 0.4 ps
at FF, and its skew is 2.8 ps at SS against 2.7 ps, with ``u_axil_regs.rdata_q[1]`` again the
latest sink. The top balances release 2.4 to these figures. Run r39 measured a port skew of
23.3 ps, as r35 did.

The divider register's arrival (38.3, 28.3 and 22.5 ps) is release 2.3's, so the divider offset
moves with the mean arrival of ``clk`` alone, and the top times ``clk_lite_phase`` to release 2.4's
offsets.

====== ============================== ============================== ==========
corner divider offset, release 2.3    divider offset, release 2.4    change
====== ============================== ============================== ==========
SS     220.5 ps                       220.6 ps (258.9 - 38.3)        +0.1 ps
TT     164.0 ps                       164.0 ps (192.3 - 28.3)        0.0 ps
FF     132.4 ps                       132.4 ps (154.9 - 22.5)        0.0 ps
====== ============================== ============================== ==========

The port budgets are release 2.2's (section Release 2.2, Port timing), with the external delays
counted from release 2.4's mean arrival in the first table.

Timing model
~~~~~~~~~~~~

The table gives the worst figure of each group at the smallest slew and load, release 2.3's and
release 2.4's, in ps, read from the Liberty views as for release 2.3.

================================= ============ ================ ================ ================
ports                             figure       SS, 2.3 / 2.4    TT, 2.3 / 2.4    FF, 2.3 / 2.4
================================= ============ ================ ================ ================
``s_leaf_tdata``                  setup        160.2 / 160.2    97.6 / 97.6      63.7 / 63.7
``s_leaf_tdata``                  hold         174.6 / 174.7    141.1 / 141.2    122.2 / 122.2
``s_leaf_tvalid``, ``tlast``      setup        161.4 / 161.3    100.2 / 100.1    71.6 / 71.6
``s_leaf_tready``                 output max   508.6 / 527.4    378.8 / 391.6    307.1 / 316.3
``m_node_tready``                 setup        117.1 / 117.1    78.8 / 78.8      62.4 / 62.3
``m_node_tdata``, ``tuser``,      output max   425.8 / 425.8    306.0 / 306.1    238.3 / 238.4
``tlast``
``m_node_tdata``, ``tuser``,      output min   344.9 / 344.9    251.9 / 251.9    199.0 / 199.1
``tlast``
``m_node_tvalid``                 output max   470.8 / 489.0    348.0 / 360.4    279.6 / 288.6
AXI4-Lite inputs                  setup        210.7 / 228.0    134.4 / 158.6    96.4 / 120.2
AXI4-Lite inputs                  hold         229.9 / 229.3    168.4 / 169.2    132.2 / 132.8
AXI4-Lite outputs                 output max   505.2 / 506.7    354.9 / 355.9    267.6 / 268.3
AXI4-Lite outputs                 output min   408.3 / 409.7    286.6 / 287.5    216.2 / 216.8
``scan_in``                       setup        -41.5 / -39.1    -41.7 / -40.5    -38.2 / -37.4
``scan_in``                       hold         159.2 / 156.3    129.2 / 126.2    111.4 / 109.1
``scan_out``                      output max   498.9 / 499.0    369.9 / 370.0    298.3 / 298.4
================================= ============ ================ ================ ================

The placement and the tree are release 2.3's, so the figures move with the change's loads and wires
alone. The latest ``s_leaf_tready`` and ``m_node_tvalid`` are 18.8 and 18.2 ps later at SS, and 9.2
and 8.9 ps at FF, because both are driven from ``u_clock_reset.core_reset_q``, whose output net
gains two inputs of the change and is routed again. The AXI4-Lite input setup grows by 17.3 ps at
SS, 24.2 ps at TT and 23.8 ps at FF. The nets of the read-address inputs are routed again, and
``s_axil_araddr[3:2]`` and the read acceptance also feed the change's read select, so the setup of
these inputs at SS grows by 17 to 57 ps, most on ``s_axil_arvalid`` (120.9 to 177.9 ps). The
``scan_in`` figures move by 3.1 ps or less and the others by 1.5 ps or less. Every figure stays
within its port budget, and the sign-off timing of r39 met every port at SS, TT and FF in both
modes. The views check found the model optimistic against its routed netlist by at most 0.7 ps at SS
and 0.2 ps at FF (both ``scan_in[8]`` hold), and pessimistic by up to 20.6 ps on leaf-stream hold at
SS (``s_leaf_tdata[202]``). The remarks of the section Timing model against the routed netlist hold,
with 833 ps in place of 889 ps.

Power and supply
~~~~~~~~~~~~~~~~

On the workload at SS, with ``clk`` at 833 ps, the block takes 44.72 mW, as release 2.3 does. The
sign-off records give 44.7187 mW for r35 and 44.7200 mW for r39, about 1 uW more, and every row of
the split in the section Release 2.3, Power and supply, is the same in r39 to 0.01 mW. The goal of
44.85 mW is met by 0.13 mW, as before. The six PEAK registers were clocked already as spare flops,
and on the workload PEAK reaches 16 and then holds (*Seosan-MTB specification*, section Slot
release), so the change's gates switch little. The static IR drop with the sources at the top's feed
points is 0.81% (5.1 mV), as for release 2.3. The SRAM figures and the IR drop rest on the abstract,
typical-only SRAM views and are estimates.

Hold margin at the top
~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's hold reports of r39 give these margins at FF, beyond the specification's
8 ps hold uncertainty.

====== ============ ============ ==============================================
mode   2.3 (r35)    2.4 (r39)    worst path in release 2.4
====== ============ ============ ==============================================
func   +2.2 ps      +2.2 ps      leaf-stream input into the head register
shift  +2.3 ps      +2.3 ps      leaf-stream input into the head register
====== ============ ============ ==============================================

In both modes the path runs from ``s_leaf_tdata[4]`` into ``u_leaf_in.head_data_q[4]``. Release
2.3's worst path in ``shift``, the scan hop from ``spare_c54_flop_1`` into ``spare_c47_flop_1``,
follows it within 0.1 ps. No path of the change is among the five worst at FF in either mode, which
meet by 2.2 to 2.9 ps. Two of the change's paths from the PEAK registers into the read-data
register on ``clk_lite`` needed a spare buffer each to hold (see Spare cells). As for release 2.3,
flat timing of the top at FF in both modes, with the block's netlist and SPEF, should be run before
tape-out. It was not run for any release here.

Spare cells
~~~~~~~~~~~

ECO 2 used 55 of release 2.3's 1,962 spare cells: 6 flops for the PEAK registers, 47 gates for the
logic and 2 buffers for hold. That is 6 registers of the 8 and 49 gates of the 60 that the change
was allowed. It used no tie cell and no flop on ``clk_lite``, and 1,907 spares are left. The ECO
map check (``make eco2-map-check``) passed all 13 items. The spare check of r39
(``make eco2-spare-check``) passed all 26 items with the used spares apart: each used spare in the
database once with the map's cell and place, every input of the 1,586 free gates on its cluster's
tie net and no free output on a net, every input of the 49 used gates driven by logic and every
output loaded, D of the six used flops driven by logic, and every spare gate and tie cell
``dont_touch``.

====== ============ =========== ====== ====== ================== ==================
type   cell         release 2.3 used   free   sites beyond 20 um farthest site
====== ============ =========== ====== ====== ================== ==================
inv    ``INVx1``    218         14     204    0                  18.85 um
buf    ``BUFx2``    218         2      216    0                  16.58 um
nand2  ``NAND2x1``  218         1      217    0                  15.96 um
nor2   ``NOR2x1``   218         2      216    0                  16.12 um
and2   ``AND2x2``   109         11     98     35,369             37.88 um
or2    ``OR2x2``    109         9      100    19,465             28.86 um
aoi22  ``AOI22x1``  109         0      109    0                  16.98 um
oai22  ``OAI22x1``  109         7      102    10,483             30.16 um
xor2   ``XOR2x1``   109         0      109    0                  15.63 um
xnor2  ``XNOR2x1``  109         0      109    0                  16.23 um
maj    ``MAJx2``    109         3      106    38                 20.90 um
flop   ``SDFHx1``   218         6      212    0                  15.55 um
tie    ``TIELOx1``  109         0      109
total               1,962       55     1,907
====== ============ =========== ====== ====== ================== ==================

The last two columns give the reach of the free spares of each type over all 1,107,724
standard-cell sites (Manhattan distance): the sites farther than 20 um from a free spare of the
type, and the largest such distance. Release 2.3's rule of a spare of every type within 20 um of
every site is one of its base, so the spare check reports the reach for release 2.4 and does not
judge it (*Seosan-MTB design review*, DR-51). The change took the spares nearest the register file
and the slot count, and the farthest sites from a free AND2, OR2, OAI22 or MAJ lie on the north
part of the die between x 84 and 110 um (y 128 to 144 um). Every other type, the flops included,
still reaches every site within 20 um. Of the 212 free flops, 202 are on ``clk`` and the ten of
clusters 70, 71, 96, 97 and 98 on ``clk_lite``, so a later change can still take up to ten
registers on ``clk_lite``.

``doc/eco2_map.csv`` holds the final ECO map, one line for each used spare, with the hold buffers.

========================== ================================================================
column                     content
========================== ================================================================
``spare``                  instance name of the used spare, as in release 2.3's spare map
``type``, ``cell``         spare type and library cell, as in the spare map
``x_um``, ``y_um``         centre of the cell from the die's lower left corner, in um
``patch_cell``             the cell of the mapped logic that the spare takes, ``peak_q[b]``
                           for a PEAK register and ``hold_0`` or ``hold_1`` for a hold
                           buffer
``pins``                   each pin and the net of the mapped logic that it joins, as
                           pin=net, with release 2.3's nets by their role in
                           ``doc/eco2_nets.csv``, a PEAK register's output as
                           ``peak_n[b]`` and, for the hold buffers, the nets of the
                           database
========================== ================================================================

The ECO stage judges hold before routing, with no wire on the touched nets, and found the branches
from ``peak_q[0]`` and ``peak_q[3]`` through their next-state gates into ``rdata_q[8]`` and
``rdata_q[11]`` up to 2.8 ps short at SS. It put ``spare_c98_buf_1`` and ``spare_c71_buf_0``
0.4 um in front of the gate input that each branch enters (pin B2 of ``spare_c98_oai22_0`` and
``spare_c71_oai22_0``).

Nets and layers
~~~~~~~~~~~~~~~

The ECO stage routed 91 nets again, with the incremental global router and the detailed router.

* 25 are nets of release 2.3 that ``doc/eco2_nets.csv`` lists: the six slot-count bits, the read
  acceptance, the decode of address bits 11:4, the output of ``core_reset_q``, the ten nets of
  ``s_axil_araddr[11:2]`` behind their input buffers and the next states of ``rdata_q[13:8]``. The
  stage routes every net of the list again, so the eight address nets of bits 11:4 are routed
  again although they gain no pin.
* 11 are the tie nets of the clusters whose gates the change took (57, 63, 64, 65, 70, 71, 72, 73,
  96, 97 and 98).
* 6 are the ``_qn`` nets of the PEAK flops.
* 49 are new, one for each used gate's output, named ``eco2_`` and the mapped net (for example
  ``eco2_peak_next_0``).

``doc/eco2_nets.csv`` gives, for each role, the net in release 2.3's routed database, its polarity,
its driver and the driver's place in um. The polarity ``register`` marks the D pin of a read-data
register, whose row names no net. The ECO stage stops if release 2.3's database does not hold these
nets. ``scripts/def_layers.py`` compared the routing of release 2.3's and release 2.4's final DEFs
layer by layer.

====== ============= ================= ===================
layer  nets changed  with shapes added with shapes removed
====== ============= ================= ===================
M2     91            91                42
M3     86            86                38
M4     59            58                15
M5     52            51                9
M6     31            30                6
M7     8             7                 1
V1     88            87                27
V2     86            86                37
V3     59            58                15
V4     52            51                9
V5     31            30                6
V6     8             7                 1
====== ============= ================= ===================

M1 and the layers below it are unchanged, so release 2.3's base masks serve release 2.4, and the
masks of M2 to M7 and V1 to V6 are new. The flow guided the touched nets on M2 to M5 to leave M6, M7
and their vias as they were, but the detailed router still added wires on M6 to 30 nets and on M7 to
7. Giving the detailed router M5 as its top layer made it route anew every net with wire above M5,
7,526 nets (r37). The change adds 1,088 um of wire, 661,811 um in all against 660,723 um in release
2.3, and the sign-off's routing, DRC and LVS checks passed on the changed layers.

Release 2.3
-----------

Release 2.3 is release 2.2 with spare-cell clusters placed, tied off, clocked, stitched into the
scan chains and routed in its base layers, for later changes of metal and vias only. The RTL tree,
the netlist from synthesis, the function, the clocks (``clk`` at 833 ps in ``func``, ``clk_lite`` at
1,666 ps), the port budgets, the throughput in cycles, the outline, the pin positions and layers,
the macro places and the power grid are release 2.2's, so a top takes release 2.3 in place of
release 2.2 at the same pins. The flow placed and routed the netlist again with 109 clusters of
spare cells added after global placement, and its placement spreads cells from a routability target
of 0.80 instead of release 2.2's 0.85. The clock tree, the divider offset and every view are
therefore release 2.3's own, and the top must replace every view. ID reads 0x4D544231 as in every
release, and the top must know which release it places. The workload run of the testbench in r35
measured one compression every 140 cycles and one subtree root every 35,700 cycles, as for release
2.2.

The first metal-only change on release 2.3, ECO 2, will be a release of its own with its own views.
It is expected to change at most 8 registers and 60 gates in the node counters, the error flags and
the register file's read multiplexer, in either clock domain.

The figures of release 2.3 come from run r35, the whole sign-off of its final layout with
``--record``, and from the project's own checks on the same layout in that run. The sign-off command
ended with SIGNOFF PASS. It passed 29 checks, and antenna, rebuilt, levels, faults and, in a
recording run, record had nothing to judge. Setup at SS meets by 23.9 ps, on state bank 0's read
into the mixing layer's digest register. That path starts at an SRAM whose timing view is typical
only, so its slack is an estimate. The own checks passed 10 of 10, as follows.

========================== ================================================================
own check                  result in r35
========================== ================================================================
floorplan                  44 items, every one of the 10,634 scan flops on ``scan_en`` and
                           on a chain
clock                      SS, TT and FF in both modes, see Clocks below
scan                       26 items, 16 chains of 664 or 665 flops, each shifting its
                           pattern in the recorded order
four-state                 150 items, 10 control outputs and 138 clock gates known after
                           reset
SLVT share                 9.96% of the standard cells, limit 28%
utilization                11 items, 59.03% after routing
band                       1,877 items
views                      see Outline, pins and views and Timing model below
spare                      22 items, see Spare cells below
abstract                   as release 2.2's, see Outline, pins and views below
========================== ================================================================

Release 2.2's figures are those of its section. The views are built by ``make spares-views``
under ``build/seosan_mtb_spares/views``, with the same names as release 2.2's, and read back by
``make spares-views-check``.

Outline, pins and views
~~~~~~~~~~~~~~~~~~~~~~~

``make spares-lef-compare`` compared the abstract with release 2.2's and found the outline
(188.19 x 145.26 um), all 686 pins (684 signals and the two supplies) and all 26 obstruction lines
equal. The sign-off command's frozen check found no change of ports, pins, pin order or outline
against release 2.2's final layout. Every view is new and is read back as follows in r35.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - view
     - file under ``build/seosan_mtb_spares/``
     - read back in r35
   * - GDS, merged, with fill
     - ``final/seosan_mtb.gds``
     - by the sign-off command's DRC and LVS
   * - LEF abstract
     - ``views/seosan_mtb.lef``
     - as release 2.2's, see above
   * - netlist, without and with supply pins
     - ``views/seosan_mtb.v``, ``views/seosan_mtb_power.v``
     - 69,317 instances with 7 macros (66,111 in release 2.2), ports as in the abstract
   * - Liberty, SS, TT and FF
     - ``views/seosan_mtb_{slow,typical,fast}.lib``
     - 684 pins each
   * - SPEF, each corner
     - ``views/seosan_mtb_{slow,typical,fast}.spef``
     - 75,410 nets; 1,802 drivers without parasitics, none of them with a load
   * - SDC, ``func`` and ``shift``
     - ``views/seosan_mtb_{func,shift}.sdc``
     - ``clk`` and ``clk_lite`` in ``func``, ``clk`` in ``shift``

Clocks
~~~~~~

``clk`` reaches 10,547 sinks in ``func`` (10,540 registers, 208 of them spare flops, and the seven
SRAMs) and 10,640 in ``shift``, through release 2.2's 138 gates and 594 tree buffers instead of
536. ``clk_lite`` reaches 93 sinks, ten of them spare flops. ``make spares-clock-check`` on the
extracted routed layout of r35, one mode and corner a session, gave these insertion delays.

============ ====== ====== ======== ======== ======== ======= ======== ===================
clock        mode   corner minimum  mean     maximum  skew    divider  skew with divider
============ ====== ====== ======== ======== ======== ======= ======== ===================
``clk``      func   SS     230.9    258.8    273.7    42.7    38.3     235.4
``clk``      func   TT     175.4    192.3    205.3    29.9    28.3     177.0
``clk``      func   FF     142.5    154.9    167.0    24.5    22.5     144.5
``clk_lite`` func   SS     317.8    319.4    320.5    2.7
``clk_lite`` func   TT     225.1    225.7    226.8    1.7
``clk_lite`` func   FF     170.9    171.6    172.6    1.7
============ ====== ====== ======== ======== ======== ======= ======== ===================

All figures are in ps. In ``shift`` the figures of ``clk`` equal ``func``'s at SS, and at TT and FF
the mean is 0.1 ps earlier. The specification's limits are met at SS. Against release 2.2 the mean
arrival of ``clk`` is 1.0 ps later at SS, and its skew grows from 26.0 to 42.7 ps, with the spare
flop ``spare_c106_flop_1`` the earliest sink. The mean arrival of ``clk_lite`` is 44.3 ps later at
SS and its skew falls from 10.1 to 2.7 ps, with ``u_axil_regs.rdata_q[1]`` the latest sink. In
release 2.2 the ungated ``clk_lite`` drove the register file's clock gate and one buffer. The ten
spare flops on it made the tree builder put a root buffer (``BUFx24``) ahead of both, so every
``clk_lite`` sink is one buffer level deeper, read from the routed databases of both releases. The
top balances release 2.3 to these figures and not to release 2.2's. Run r35 measured a port skew of
23.3 ps, against 13.2 ps in r31.

The divider register captures ``clk_lite_phase`` slightly earlier, relative to the mean arrival,
than in release 2.2, and the top must time that input to release 2.3's offsets (*Seosan-MTB design
review*, DR-42).

====== ============================== ============================== ==========
corner divider offset, release 2.2    divider offset, release 2.3    change
====== ============================== ============================== ==========
SS     219.1 ps                       220.5 ps (258.8 - 38.3)        +1.4 ps
TT     162.3 ps                       164.0 ps (192.3 - 28.3)        +1.7 ps
FF     130.6 ps                       132.4 ps (154.9 - 22.5)        +1.8 ps
====== ============================== ============================== ==========

The port budgets are release 2.2's (section Release 2.2, Port timing), with the external delays
counted from release 2.3's mean arrival in the first table.

Timing model
~~~~~~~~~~~~

The table gives the worst figure of each group at the smallest slew and load, release 2.2's and
release 2.3's, in ps, read from the Liberty views as for release 2.2.

================================= ============ ================ ================ ================
ports                             figure       SS, 2.2 / 2.3    TT, 2.2 / 2.3    FF, 2.2 / 2.3
================================= ============ ================ ================ ================
``s_leaf_tdata``                  setup        152.9 / 160.2    91.9 / 97.6      60.8 / 63.7
``s_leaf_tdata``                  hold         167.6 / 174.6    132.9 / 141.1    115.2 / 122.2
``s_leaf_tvalid``, ``tlast``      setup        155.2 / 161.4    106.3 / 100.2    78.9 / 71.6
``s_leaf_tready``                 output max   507.5 / 508.6    370.1 / 378.8    295.6 / 307.1
``m_node_tready``                 setup        80.3 / 117.1     47.6 / 78.8      35.0 / 62.4
``m_node_tdata``, ``tuser``,      output max   433.6 / 425.8    308.2 / 306.0    237.8 / 238.3
``tlast``
``m_node_tdata``, ``tuser``,      output min   339.2 / 344.9    248.2 / 251.9    196.1 / 199.0
``tlast``
``m_node_tvalid``                 output max   469.3 / 470.8    341.2 / 348.0    270.3 / 279.6
AXI4-Lite inputs                  setup        216.8 / 210.7    146.6 / 134.4    111.4 / 96.4
AXI4-Lite inputs                  hold         186.6 / 229.9    136.9 / 168.4    107.2 / 132.2
AXI4-Lite outputs                 output max   478.1 / 505.2    334.0 / 354.9    250.2 / 267.6
AXI4-Lite outputs                 output min   361.6 / 408.3    253.1 / 286.6    189.9 / 216.2
``scan_in``                       setup        -32.4 / -41.5    -41.9 / -41.7    -39.0 / -38.2
``scan_in``                       hold         165.3 / 159.2    124.3 / 129.2    104.1 / 111.4
``scan_out``                      output max   489.2 / 498.9    360.2 / 369.9    288.2 / 298.3
================================= ============ ================ ================ ================

The logic is unchanged, so the figures move with the new placement, tree and routing alone. At SS
the largest changes are the earliest AXI4-Lite outputs (46.7 ps later), the AXI4-Lite hold
(43.3 ps more), ``m_node_tready`` setup (36.8 ps more) and the latest AXI4-Lite outputs (27.1 ps
later). The earliest outputs are 2.9 to 46.7 ps later across the corners, which eases the top's
hold. Every figure stays within its port budget, and the sign-off timing of r35 met every port at
SS, TT and FF in both modes. The views check found the model optimistic against its routed netlist
by at most 0.8 ps at SS and 0.2 ps at FF (both ``scan_in[8]`` hold), and pessimistic by up to
20.6 ps on leaf-stream hold at SS (``s_leaf_tdata[202]``). The remarks of the section Timing model
against the routed netlist hold, with 833 ps in place of 889 ps.

Power and supply
~~~~~~~~~~~~~~~~

On the workload at SS, with ``clk`` at 833 ps, the block takes 44.72 mW, 0.95 mW more than release
2.2's 43.77 mW. The goal of 44.85 mW is release 2.2's, and release 2.3 meets it by only 0.13 mW.
The sign-off report splits the power as follows, in mW, each figure rounded on its own.

========================================= ============ ============
figure                                    2.2 (r31)    2.3 (r35)
========================================= ============ ============
internal                                  15.45        16.03
switching                                 10.66        10.96
leakage                                   1.65         1.73
fixed SRAM power (2.5, 2.5 and 1.0 mW)    16.00        16.00
total                                     43.77        44.72
clock network                             3.25         3.63
sequential cells                          6.76         7.05
combinational cells                       12.71        12.98
macros                                    21.05        21.06
========================================= ============ ============

``make spares-power-breakdown`` on the sign-off folder of r35 gives the spare cells apart. Their
share of the clock tree is the power of each tree cell times the share of spare flops among the
clock pins behind it.

================================== ======= ======
part                               cells   mW
================================== ======= ======
spare flops, clock pins included   218     0.268
spare gates                        1,635   0.016
tie-low cells                      109     0.000
their share of the clock tree      81      0.408
spares in all                      2,043   0.692
================================== ======= ======

The spares take 1.55% of the block's power, and a spare flop with its share of the tree takes
2.58 fJ a ``clk`` cycle. Their gates only leak, since their inputs are held low. The other 0.26 mW
of the increase over release 2.2 lies outside the spares. The static IR drop with the sources at the
top's feed points is 0.81% (5.1 mV), against 0.80% (5.0 mV) for release 2.2. The SRAM figures and
the IR drop rest on the abstract, typical-only SRAM views and are estimates. Power times the root
interval gives 1.33 uJ a root (44.72 mW x 29.74 us) against 1.30 uJ for release 2.2, and sixteen
slices of release 2.3 draw 15.2 mW more than sixteen of release 2.2.

Hold margin at the top
~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's hold reports of r35 give these margins at FF, beyond the specification's
8 ps hold uncertainty.

====== ============ ============ ==============================================
mode   2.2 (r31)    2.3 (r35)    worst path in release 2.3
====== ============ ============ ==============================================
func   +2.6 ps      +2.2 ps      leaf-stream input into the head register
shift  +2.6 ps      +2.3 ps      scan-chain hop between two spare flops
====== ============ ============ ==============================================

In ``func`` the path runs from ``s_leaf_tdata[4]`` into ``u_leaf_in.head_data_q[4]``, and in
``shift`` from ``spare_c54_flop_1`` into ``spare_c47_flop_1``, a hop that meets by 2.3 ps in
``func`` as well. As for release 2.2, flat timing of the top at FF in both modes, with the block's
netlist and SPEF, should be run before tape-out. It was not run for any release here.

Spare cells
~~~~~~~~~~~

The block holds 109 clusters of 18 spare cells each, 1,962 cells in all: 1,635 gates, 218 scan flops
and 109 tie-low cells. Each cluster holds two each of ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``
and ``SDFHx1``, and one each of ``AND2x2``, ``OR2x2``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``,
``XNOR2x1``, ``MAJx2`` and ``TIELOx1``, all LVT. The spare check of r35
(``make spares-spare-check``) passed all 22 items. It found every standard-cell site within 20 um
(Manhattan) of a spare flop and of a spare gate of every type, and ten spare flops on ``clk_lite``.
Each of its nine broken cases, among them a layout with too few flops on ``clk_lite``, failed the
item that it names (run r34). *Seosan-MTB specification*, section Spare cells, gives how the
clusters are placed.

``make spares-spare-map`` writes the spare map from the routed database, and
``doc/spare_map_spares.csv`` holds that of the final layout, one line for each spare cell.

========================== ================================================================
column                     content
========================== ================================================================
``cluster``                cluster number k, 0 to 108
``instance``               instance name ``spare_c<k>_<type>_<n>``, for example
                           ``spare_c0_nand2_1``
``type``                   ``inv``, ``buf``, ``nand2``, ``nor2``, ``and2``, ``or2``,
                           ``aoi22``, ``oai22``, ``xor2``, ``xnor2``, ``maj``, ``flop`` or
                           ``tie``
``cell``                   library cell
``x_um``, ``y_um``         centre of the cell from the die's lower left corner, in um
``clock``                  the clock of a flop, ``clk`` or ``clk_lite``
``chain``, ``position``    the scan chain of a flop and its place on it, counted from
                           ``scan_in`` (0 is the first flop)
========================== ================================================================

An ECO finds a spare by its place in the map and connects it as follows.

* Every input of a spare gate is on its cluster's tie net ``spare_c<k>_tie_lo``, driven by
  ``spare_c<k>_tie_0``, and its output has no net. An ECO moves the inputs that it uses from the
  tie net to its own nets and gives the output a net, in metal and vias only. The gates and tie
  cells are ``dont_touch``, so no repair step of the flow sized, moved or removed them.
* A spare flop has D on the tie net, SE on the buffered ``scan_en`` and its clock pin on a leaf of
  the ungated tree. Its output QN drives a net of its own, ``spare_c<k>_flop_<n>_qn``, which also
  feeds the scan input of the next flop on its chain, or through buffers the chain's ``scan_out``
  for the last flop (``spare_c3_flop_0`` and ``spare_c18_flop_0`` end chains 6 and 9). An
  ECO moves D to its logic and takes the register's inverted output from that net, and leaves the
  scan link, SE and the clock pin as they are, so the flop stays on its chain and the chain order
  of the map holds.
* The clock column gives each flop's domain. ECO 2 may add up to 8 registers in either domain, so
  the register file's clusters and the clusters nearest its box are on ``clk_lite`` until five
  clusters are on it (``spare_lite_clusters`` in the flow settings). The flops of clusters 70, 71,
  96, 97 and 98 are on ``clk_lite`` (ten flops), and those of the other 104 clusters on ``clk``
  (208 flops). An ECO register takes a spare flop of its own domain, so a change can take at most
  ten registers on ``clk_lite`` from the spares.
* A spare flop has no reset. An ECO register that needs one builds it in spare gates from its own
  domain's registered reset, ``u_clock_reset.core_reset_q`` on ``clk`` and
  ``u_clock_reset.lite_reset_q`` on ``clk_lite``. A register on ``clk_lite`` that is reset from the
  core reset would break the reset rules of *Seosan-MTB specification*, section Resets.

Release 2.2
-----------

Release 2.2 is release 2.1 closed at 1.2 GHz, with ``clk`` at 833 ps in ``func`` and ``clk_lite``
at 1,666 ps. Function, throughput in cycles, ports, protocols, register map, pin sides, layers and
order, and the arrangement of the macros are those of release 2.1. The workload run of the testbench
in r31 measured one compression every 140 cycles and one subtree root every 35,700 cycles, which at
833 ps is a compression every 116.6 ns and a root every 29.74 us, against 124.5 ns and 31.74 us for
release 2.1. ID reads 0x4D544231 as in releases 2.1, 2.0 and 1.x, so software cannot tell release
2.2 from them by its registers, and the top must know which release it places. The RTL patch of the
release keeps 16 copies of the tree walker's commit (``select_q``), one for each word column of the
mixing layer's load multiplexer, and 16 copies of the mixing layer's constant mask
(``stage_constant_q``), one for each word. The netlist holds 31 registers more than release 2.1,
10,416 in all, and no latency changes.

The figures of release 2.2 come from run r31, the whole sign-off of the release's final layout
with ``--record``, which passed every check of the sign-off command, and from the project's own
checks on the same layout in r30. Release 2.1's figures are those of its section. The views are built by
``make fast-views`` under ``build/seosan_mtb_fast/views``, with the same names as release 2.1's,
and read back by ``make fast-views-check``.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 188.190 x 145.260 um (27,336.5 um^2), 0.378 um narrower and 0.27 um lower than release
2.1's 188.568 x 145.53 um, with the same 1.08 um core margin. Every pin keeps its edge, its layer
and its order along the edge, and the north pins lie on the new edge. The supplies are again 18
VDD and 18 VSS straps on M7, at release 2.1's x positions and 0.27 um shorter. The positions move
as follows, measured between the two LEF abstracts.

================================================ ========= ==============================================
pins                                             edge      position in 2.2 against 2.1
================================================ ========= ==============================================
``s_leaf_tdata``                                 west      unchanged, y 1.26 to 87.31 um
``s_leaf_tvalid``, ``tlast``, ``tready``         west      0.26 to 0.29 um lower, y 107.15 to 109.16 um
``m_node_tdata``                                 east      x at the new edge, y unchanged
``m_node_tuser``, ``tvalid``, ``tlast``,         east      x at the new edge, 0.26 to 0.32 um lower,
``tready``                                                 y 107.15 to 116.12 um
``clk``                                          north     at the centre, x 94.10 um (0.19 um west)
``rst_n``, ``clk_lite_phase``, AXI4-Lite         north     0 to 0.19 um west, x 46.72 to 92.89 um
``scan_en``, ``test_mode``, ``scan_in``,         north     0.19 to 0.38 um west, x 110.89 to 141.20 um
``scan_out``
================================================ ========= ==============================================

The stream data pins stay put, so the leaf wiring of a top that abuts the leaf-hash block is that
of release 2.1. The other pins move by less than 0.4 um, and a top that carries both releases still
places each slice to its own abstract.

Clocks
~~~~~~

``clk`` reaches 10,339 sinks in ``func`` (10,332 registers and the seven SRAMs) and 10,422 in
``shift``, 31 more than release 2.1, through the same 138 gates and 536 tree buffers instead of
614. ``make fast-clock-check`` on the extracted routed layout of r30, one mode and corner a session,
gave these insertion delays.

============ ====== ====== ======== ======== ======== ======= ======== ===================
clock        mode   corner minimum  mean     maximum  skew    divider  skew with divider
============ ====== ====== ======== ======== ======== ======= ======== ===================
``clk``      func   SS     245.7    257.8    271.8    26.0    38.7     233.1
``clk``      func   TT     181.3    190.6    201.3    20.0    28.3     173.0
``clk``      func   FF     142.3    152.7    161.2    18.9    22.1     139.0
``clk_lite`` func   SS     274.4    275.1    284.5    10.1
``clk_lite`` func   TT     193.0    193.6    200.6    7.6
``clk_lite`` func   FF     145.4    146.1    151.2    5.9
============ ====== ====== ======== ======== ======== ======= ======== ===================

All figures are in ps, and in ``shift`` those of ``clk`` equal ``func``'s. The specification's
limits are met at SS. Against release 2.1 the mean arrival of ``clk`` is 3.7 ps earlier at SS and
its skew falls from 29.9 to 26.0 ps. The mean arrival of ``clk_lite`` is 1.8 ps earlier, and its
skew grows from 5.0 to 10.1 ps, with ``u_clock_reset.lite_reset_q`` again the latest sink. A top
that carries both releases balances each to its own figures. The divider register captures
``clk_lite_phase`` 219.1 ps before the mean arrival at SS, 162.3 ps at TT and 130.6 ps at FF. Run
r31 measured a port skew of 13.2 ps.

Port timing
~~~~~~~~~~~

The stream and AXI4-Lite budgets keep their absolute figures, and the other ports in ``func`` get
half the period, so less time is left inside the block. The external delays count from the mean
arrival of the clock in the table above, as for release 1.0.

================= ============ ========== ============== ===================================
ports             clock        period     external delay left inside the block, at least
================= ============ ========== ============== ===================================
``s_leaf_*``      ``clk``      833 ps     355 ps         451 ps
``m_node_*``      ``clk``      833 ps     400 ps         406 ps
``s_axil_*``      ``clk_lite`` 1,666 ps   980 ps         659 ps
other ports       ``clk``      833 ps     417 ps         389 ps
every port,       ``clk``      10 ns      4 ns           5,973 ps
``shift``
================= ============ ========== ============== ===================================

Timing model
~~~~~~~~~~~~

The Liberty model is new with the layout. The table gives the worst figure of each group at the
smallest slew and load, release 2.1's and release 2.2's, in ps. For inputs the worst is the largest
setup or hold, for outputs the latest and the earliest clock-to-output.

================================= ============ ================ ================ ================
ports                             figure       SS, 2.1 / 2.2    TT, 2.1 / 2.2    FF, 2.1 / 2.2
================================= ============ ================ ================ ================
``s_leaf_tdata``                  setup        205.8 / 152.9    123.7 / 91.9     78.5 / 60.8
``s_leaf_tdata``                  hold         178.7 / 167.6    142.6 / 132.9    121.9 / 115.2
``s_leaf_tvalid``, ``tlast``      setup        177.6 / 155.2    119.7 / 106.3    88.3 / 78.9
``s_leaf_tready``                 output max   576.4 / 507.5    421.5 / 370.1    336.7 / 295.6
``m_node_tready``                 setup        123.4 / 80.3     80.3 / 47.6      64.3 / 35.0
``m_node_tdata``, ``tuser``,      output max   501.2 / 433.6    356.4 / 308.2    274.2 / 237.8
``tlast``
``m_node_tdata``, ``tuser``,      output min   341.4 / 339.2    249.6 / 248.2    197.6 / 196.1
``tlast``
``m_node_tvalid``                 output max   485.9 / 469.3    358.0 / 341.2    288.1 / 270.3
AXI4-Lite inputs                  setup        306.4 / 216.8    210.8 / 146.6    158.8 / 111.4
AXI4-Lite inputs                  hold         187.0 / 186.6    137.6 / 136.9    107.6 / 107.2
AXI4-Lite outputs                 output max   505.4 / 478.1    347.3 / 334.0    257.9 / 250.2
AXI4-Lite outputs                 output min   366.2 / 361.6    256.2 / 253.1    192.4 / 189.9
``scan_in``                       setup        33.5 / -32.4     21.2 / -41.9     15.7 / -39.0
``scan_in``                       hold         167.5 / 165.3    132.5 / 124.3    111.4 / 104.1
``scan_out``                      output max   513.7 / 489.2    378.5 / 360.2    302.2 / 288.2
================================= ============ ================ ================ ================

Synthesis and the repairs ran at 833 ps, and the setup figures and the latest outputs fall in every
group and corner, most of all the AXI4-Lite setup (89.6 ps at SS), ``s_leaf_tready`` (68.9 ps) and
the node-stream outputs (67.6 ps). The hold figures and the earliest outputs move by 11.0 ps or
less. Every figure stays within its port budget, and the sign-off timing of r31 met every port at
SS and FF in both modes. The views check found the model optimistic against its routed netlist by
at most 0.4 ps at SS (``s_axil_aresetn`` hold) and 0.2 ps at FF (earliest output of
``scan_out[7]``), and pessimistic by up to 15.2 ps on AXI4-Lite hold at SS. The remarks of the
section Timing model against the routed netlist hold, with 833 ps in place of 889 ps.

Power and supply
~~~~~~~~~~~~~~~~

On the workload at SS, with ``clk`` at 833 ps, the block takes 43.77 mW, within the goal of
44.85 mW and 2.02 mW more than release 2.1's 41.75 mW at 889 ps. The fixed SRAM power does not
change with the clock. The rest grows from 25.75 to 27.77 mW, a little more than the clock ratio
of 889 to 833 alone would give (27.48 mW). The sign-off report splits the power as follows, in mW,
each figure rounded on its own. The macro figure holds the fixed SRAM power of the limits.

========================================= ============ ============
figure                                    2.1 (r26)    2.2 (r31)
========================================= ============ ============
internal                                  14.29        15.45
switching                                 9.85         10.66
leakage                                   1.60         1.65
fixed SRAM power (2.5, 2.5 and 1.0 mW)    16.00        16.00
total                                     41.75        43.77
clock network                             2.95         3.25
sequential cells                          6.34         6.76
combinational cells                       11.61        12.71
macros                                    20.85        21.05
========================================= ============ ============

``make fast-power-breakdown``, on the folder of the repeated power check, split the power by unit
in the same way as for release 2.1. The figures are in mW, each rounded on its own.

============================================ ========= ========= =================================================
part                                         2.1 (r26) 2.2 (r31) notes
============================================ ========= ========= =================================================
seven SRAMs, Liberty views                   4.85      5.05      level buffers 0.14 or 0.16 each in both, state
                                                                 banks 0.68 and 0.62 to 0.71 and 0.65, constants
                                                                 memory 2.95 to 3.08
seven SRAMs, fixed power                     16.00     16.00
power units 0, 1, 2                          6.09      6.50      2.06, 2.02, 2.01 to 2.16, 2.18, 2.17
quadratic lane                               5.42      5.80
mixing layer                                 2.20      2.28
constants store                              0.36      0.40
state store, tree walker                     0.58      0.64      0.31 and 0.28 to 0.33 and 0.31
loader, streams, register file               0.16      0.18
cells at SRAM pins and the rest              0.25      0.27      0.24 and 0.26 at SRAM pins
clock tree                                   2.71      2.98      614 and 536 buffers
other repair buffers                         3.10      3.64      8,408 and 9,757 cells
hold buffers                                 0.02      0.03      1,167 and 888 cells
total                                        41.75     43.77
============================================ ========= ========= =================================================

The power units and the lane draw about 889/833 times their release 2.1 figures, since the same work
runs on a faster clock. The repair buffers grow more, from 3.10 to 3.64 mW with 1,349 cells more,
and the clock tree draws 0.27 mW more with 78 buffers fewer. The static IR drop with the sources at
the top's feed points is 0.80% (5.0 mV), against 0.78% (4.9 mV) for release 2.1. The SRAM figures
and the IR drop rest on the abstract, typical-only SRAM views and are estimates. Power times the
root interval gives 1.30 uJ a root (43.77 mW x 29.74 us) against 1.32 uJ for release 2.1 (41.75 mW x
31.74 us), because the fixed SRAM power is spent over a shorter interval. Sixteen slices of release
2.2 draw 32.3 mW more than sixteen of release 2.1.

Hold margin at the top
~~~~~~~~~~~~~~~~~~~~~~

At FF, release 2.2 meets hold by 2.6 ps, on a scan-chain hop inside the block from
``u_state_store.ring_slot_q[29]`` into ``u_node_out.skid_user_q[8]`` in both modes, beyond the
specification's 8 ps hold uncertainty, in the sign-off command's hold reports of r31. Release 2.1
meets by 3.8 ps, release 2.0 by 2.3 ps and release 1.x by 3.7 ps. A top that times the block flat,
with its own parasitics and clock tree around it, can read hold inside the block a few picoseconds
worse than the block's own timing does. Flat timing of the top at FF in both modes, with the block's
netlist and SPEF, should therefore be run before tape-out, and a miss mended in the top's clock tree
or with buffers ahead of the block's inputs. Flat timing at a top was not run for any release here.

Release 2.1
-----------

Release 2.1 is release 2.0 with its power recovered. Function, throughput, ports, protocols,
register map and port budgets are those of release 2.0, and the workload run of the testbench in r26
measured one compression every 140 cycles and one subtree root every 35,700 cycles, as in release
2.0. ID reads 0x4D544231 as in releases 2.0 and 1.x, so software cannot tell the three apart by
their registers, and the top must know which release it places. The netlist holds 127 clock gates
more than release 2.0, 138 in all: one on the clock of each SRAM, enabled by its access, one on each
register group of the four threads in every power unit, one on each state word and each capture word
of the quadratic lane, and one on each staging word and first word of the constants store. Every
gate also opens while its clock domain is in reset. After routing, cells with setup slack move to a
threshold flavour that leaks less, except the registers, the clock network and the cells on port
paths. The smaller netlist is laid out in an outline of its own.

The figures of release 2.1 come from run r26, which judged the final layout with the sign-off
command's bench, size, placement, routing, power, slack, constrained and exceptions checks and with
the project's own checks. The static IR drop and the port skew come from the release run r27, which
ran every check of the command on the same, byte-identical layout and repeated r26's figures. Release
2.0's figures come from r20, and the split of its power from r21, which read r20's database. The
views are built by ``make low-power-views`` under ``build/seosan_mtb_low_power/views``, with the
same names as release 2.0's, and read back by ``make low-power-views-check``.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 188.568 x 145.53 um (27,442.3 um^2), 2.808 um narrower and 2.16 um lower than release
2.0's 191.376 x 147.69 um, with the same 1.08 um core margin. Every pin keeps its edge, its layer
and its order along the edge, and the north pins lie on the new edge. The supplies are again 18
VDD and 18 VSS straps on M7, at release 2.0's x positions and 2.16 um shorter. The positions move
as follows, measured between the two LEF abstracts.

================================================ ========= ==============================================
pins                                             edge      position in 2.1 against 2.0
================================================ ========= ==============================================
``s_leaf_tdata``                                 west      unchanged, y 1.26 to 87.31 um
``s_leaf_tvalid``, ``tlast``, ``tready``         west      2.16 to 2.18 um lower, y 107.44 to 109.45 um
``m_node_tdata``                                 east      x at the new edge, y unchanged
``m_node_tuser``, ``tvalid``, ``tlast``,         east      x at the new edge, 2.11 to 2.18 um lower,
``tready``                                                 y 107.44 to 116.41 um
``clk``                                          north     at the centre, x 94.29 um (1.41 um west)
``rst_n``, ``clk_lite_phase``, AXI4-Lite         north     0 to 1.39 um west, x 46.72 to 93.08 um
``scan_en``, ``test_mode``, ``scan_in``,         north     1.44 to 2.82 um west, x 111.08 to 141.58 um
``scan_out``
================================================ ========= ==============================================

The stream data pins stay put, so a top that abuts a release 2.1 slice with the leaf-hash block
keeps the leaf wiring of release 2.0. The east edge, the control pins of both streams and the north
pins move, and a top that carries both releases places each slice to its own abstract.

Clocks
~~~~~~

``clk`` reaches 10,308 sinks in ``func`` (10,301 registers and the seven SRAMs) and 10,391 in
``shift``, as in release 2.0, now through 138 gates and 614 tree buffers instead of 11 gates and
436 buffers. ``make low-power-clock-check`` on the extracted routed layout of r26, one mode and
corner a session, gave these insertion delays.

============ ====== ====== ======== ======== ======== ======= ======== ===================
clock        mode   corner minimum  mean     maximum  skew    divider  skew with divider
============ ====== ====== ======== ======== ======== ======= ======== ===================
``clk``      func   SS     245.2    261.5    275.1    29.9    38.9     236.2
``clk``      func   TT     182.4    194.1    206.0    23.6    28.6     177.3
``clk``      func   FF     147.2    156.2    167.9    20.7    22.6     145.3
``clk_lite`` func   SS     275.5    276.9    280.4    5.0
``clk_lite`` func   TT     194.2    195.1    198.2    4.1
``clk_lite`` func   FF     146.8    147.6    150.2    3.4
============ ====== ====== ======== ======== ======== ======= ======== ===================

All figures are in ps, and in ``shift`` those of ``clk`` equal ``func``'s. The specification's
limits are met at SS. Against release 2.0 the mean arrival of ``clk`` is 8.4 ps later at SS, its
skew grows from 19.2 to 29.9 ps, and the mean arrival of ``clk_lite`` is 7.6 ps earlier, so a top
that carries both releases balances each to its own figures. The divider register captures
``clk_lite_phase`` 222.6 ps before the mean arrival at SS, 165.5 ps at TT and 133.6 ps at FF. The
release run r27 measured a port skew of 13.5 ps.

Timing model
~~~~~~~~~~~~

The Liberty model is new with the layout. The table gives the worst figure of each group at the
smallest slew and load, release 2.0's and release 2.1's, in ps. For inputs the worst is the largest
setup or hold, for outputs the latest and the earliest clock-to-output.

================================= ============ ================ ================ ================
ports                             figure       SS, 2.0 / 2.1    TT, 2.0 / 2.1    FF, 2.0 / 2.1
================================= ============ ================ ================ ================
``s_leaf_tdata``                  setup        208.3 / 205.8    125.5 / 123.7    80.6 / 78.5
``s_leaf_tdata``                  hold         171.1 / 178.7    138.8 / 142.6    119.8 / 121.9
``s_leaf_tvalid``, ``tlast``      setup        204.5 / 177.6    140.2 / 119.7    106.6 / 88.3
``s_leaf_tready``                 output max   496.1 / 576.4    362.3 / 421.5    286.9 / 336.7
``m_node_tready``                 setup        134.3 / 123.4    90.5 / 80.3      71.2 / 64.3
``m_node_tdata``, ``tuser``,      output max   510.8 / 501.2    360.1 / 356.4    274.4 / 274.2
``tlast``
``m_node_tdata``, ``tuser``,      output min   334.5 / 341.4    244.0 / 249.6    192.5 / 197.6
``tlast``
``m_node_tvalid``                 output max   505.5 / 485.9    370.0 / 358.0    296.5 / 288.1
AXI4-Lite inputs                  setup        297.6 / 306.4    199.9 / 210.8    146.4 / 158.8
AXI4-Lite inputs                  hold         191.5 / 187.0    140.8 / 137.6    110.9 / 107.6
AXI4-Lite outputs                 output max   480.2 / 505.4    332.2 / 347.3    247.9 / 257.9
AXI4-Lite outputs                 output min   396.3 / 366.2    277.1 / 256.2    206.4 / 192.4
``scan_in``                       setup        33.7 / 33.5      21.4 / 21.2      16.1 / 15.7
``scan_in``                       hold         182.6 / 167.5    137.7 / 132.5    116.5 / 111.4
``scan_out``                      output max   460.3 / 513.7    331.4 / 378.5    257.7 / 302.2
================================= ============ ================ ================ ================

Every figure stays within its port budget, and the sign-off timing of r26 met every port at SS and
FF in both modes. ``s_leaf_tready`` and ``scan_out`` move most. ``s_leaf_tready`` is 80.3 ps later
at SS on its core-reset term, whose buffer tree now drives 589 logic inputs instead of 494 and has
one stage more on the way to this pin. ``scan_out`` is 53.4 ps later, because the new scan order
ends the chains on other flops. The views check found the model optimistic against its routed
netlist by at most 0.2 ps at SS and 0.1 ps at FF, and pessimistic by up to 16.4 ps on leaf-stream
setup at SS. The remarks of the section Timing model against the routed netlist hold unchanged.

Power and supply
~~~~~~~~~~~~~~~~

On the workload at SS the block takes 41.7 mW, 34.9% less than release 2.0's 64.1 mW and within the
goal of 57.69 mW. Most of the saving comes from the SRAMs. Their Liberty views charge every edge of
the clock pin whether the macro is accessed or not, and release 2.0 clocked all seven on every
cycle, while release 2.1 clocks each one only when it is accessed or in reset. The sign-off report
splits the power as follows, in mW, each figure rounded on its own. The macro figure holds the fixed
SRAM power of the limits.

========================================= ============ ============
figure                                    2.0 (r20)    2.1 (r26)
========================================= ============ ============
internal                                  35.44        14.29
switching                                 10.89        9.85
leakage                                   1.81         1.60
fixed SRAM power (2.5, 2.5 and 1.0 mW)    16.00        16.00
total                                     64.14        41.75
clock network                             4.02         2.95
sequential cells                          9.56         6.34
combinational cells                       12.15        11.61
macros                                    38.41        20.85
========================================= ============ ============

``make low-power-power-breakdown``, on the folder of r26's recorded sign-off run, split its power by
unit in the same way as r21 did for release 2.0. Cells named in a unit are its own, and a cell
without a name goes to the units whose registers, gate enables, SRAM inputs or ports its output
reaches, in equal shares where it reaches several. The figures are in mW, each rounded on its own.

============================================ ========= ========= =================================================
part                                         2.0 (r20) 2.1 (r26) notes
============================================ ========= ========= =================================================
seven SRAMs, Liberty views                   22.41     4.85      level buffers 3.16 to 0.14 or 0.16 each, state
                                                                 banks 3.22 and 3.17 to 0.68 and 0.62, constants
                                                                 memory 3.40 to 2.95
seven SRAMs, fixed power                     16.00     16.00
power units 0, 1, 2                          7.93      6.09      2.61, 2.67, 2.65 to 2.06, 2.02, 2.01
quadratic lane                               6.32      5.42
mixing layer                                 2.30      2.20
constants store                              0.67      0.36
state store, tree walker                     0.58      0.58      0.31 and 0.28 in both
loader, streams, register file               0.17      0.16
cells at SRAM pins and the rest              0.24      0.25      0.22 and 0.24 at SRAM pins
clock tree                                   3.98      2.71      436 and 614 buffers
other repair buffers                         3.48      3.10      9,063 and 8,408 cells
hold buffers                                 0.06      0.02      2,164 and 1,167 cells
total                                        64.14     41.75
============================================ ========= ========= =================================================

The SRAMs take 17.56 mW less, the power units 1.84 mW, the lane 0.90 mW, the constants store
0.31 mW and the clock tree 1.27 mW. The constants memory is accessed in 85.8% of cycles, so its
gate saves little. Leakage falls from 1.81 to 1.60 mW, of which 0.90 mW is the SRAMs' own in both
releases. The static IR drop with the sources at the top's feed points is 0.78% (4.9 mV) in r27,
against 0.91% (5.7 mV) for release 2.0. The SRAM figures and the IR drop rest on the abstract,
typical-only SRAM views and are estimates. Power times the root interval gives 1.32 uJ a root
against 2.04 uJ for release 2.0, 0.65 times as much, and sixteen slices of release 2.1 draw 358 mW
less than sixteen of release 2.0.

Hold margin at the top
~~~~~~~~~~~~~~~~~~~~~~

At FF, release 2.1 meets hold by 3.8 ps on the leaf-stream inputs (``s_leaf_tdata[13]`` into the
skid buffer, func mode) and by 3.9 ps inside the block (a staging register of the constants store
into its low word, both modes), beyond the specification's 8 ps hold uncertainty, in the sign-off
command's hold reports of r26 (r27 ran on the byte-identical layout). Release 2.0 meets by 2.3 ps
and release 1.x by 3.7 ps. A top that times the block flat, with its own parasitics and clock tree
around it, can read hold inside the block a few picoseconds worse than the block's own timing does.
Flat timing of the top at FF in both modes, with the block's netlist and SPEF, should therefore be
run before tape-out, and a miss mended in the top's clock tree or with buffers ahead of the block's
inputs. Flat timing at a top was not run for any release here.

Release 2.0
-----------

Release 2.0 is release 1.1 with three power units instead of two, laid out again in an outline of
its own from the same scripts. It takes a state-round slot of 14 cycles instead of 21 and sustains
one compression every 140 cycles and one subtree root every 35,700 cycles, 1.5 times the
throughput of a release 1.x slice at the same clock (the workload run of the testbench measured
exactly these means). The ports, protocols, register map and port budgets are those of release
1.1. ID reads 0x4D544231 in both, so software cannot tell the slices apart by their registers,
and the top must know which release it places. The figures in this section come from run r19, the
sign-off run of the derivative's database (``runs/r19_three_units_signoff.rst``), and the release
run r20 gave the same. The views are
built by ``make three-units-views`` under ``build/seosan_mtb_three_units/views``, with the same
names as release 1.x's, and read back by ``make three-units-views-check``.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 191.376 x 147.69 um (28,264.3 um^2), 6.318 um wider and 4.86 um higher than release
1.x's 185.058 x 142.83 um, with the same 1.08 um core margin. Every pin keeps its edge, its layer
and its order along the edge, and the supplies are again 18 VDD and 18 VSS straps on M7, now over
the wider core. The positions move as follows, measured between the two LEF abstracts.

================================================ ========= ==============================================
pins                                             edge      position in 2.0 against 1.x
================================================ ========= ==============================================
``s_leaf_tdata``                                 west      unchanged, y 1.26 to 87.31 um
``s_leaf_tvalid``, ``tlast``, ``tready``         west      4.85 um higher, y 109.60 to 111.61 um
``m_node_tdata``                                 east      x at the new edge, y unchanged
``m_node_tuser``, ``tvalid``, ``tlast``,         east      x at the new edge, 4.80 to 4.86 um higher,
``tready``                                                 y 109.60 to 118.57 um
``clk``                                          north     at the centre, x 95.70 um (3.14 um east)
``rst_n``, ``clk_lite_phase``, AXI4-Lite         north     0 to 3.12 um east, x 46.72 to 94.48 um
``scan_en``, ``test_mode``, ``scan_in``,         north     3.22 to 6.27 um east, x 112.52 to 144.40 um
``scan_out``
================================================ ========= ==============================================

The stream data pins stay put because the 31 bit bands keep their height and their place above
the south core edge. A top that abuts a release 2.0 slice with the leaf-hash block therefore keeps
the leaf wiring, and only the control pins of both streams and the north pins move.

Clocks
~~~~~~

``clk`` reaches 10,308 sinks in ``func`` (10,301 registers and the seven SRAMs) and 10,391 in
``shift``, against 9,117 and 9,200 in release 1.x. ``make clock-check`` on the extracted routed
layout, one mode and corner a session, gave these insertion delays.

============ ====== ====== ======== ======== ======== ======= ======== ===================
clock        mode   corner minimum  mean     maximum  skew    divider  skew with divider
============ ====== ====== ======== ======== ======== ======= ======== ===================
``clk``      func   SS     241.6    253.1    260.8    19.2    38.8     222.0
``clk``      func   TT     180.8    188.0    196.6    15.8    28.4     168.2
``clk``      func   FF     144.2    151.2    160.4    16.2    22.2     138.2
``clk_lite`` func   SS     283.0    284.5    287.7    4.6
``clk_lite`` func   TT     198.8    200.2    203.0    4.2
``clk_lite`` func   FF     149.2    151.0    153.3    4.0
============ ====== ====== ======== ======== ======== ======= ======== ===================

All figures are in ps, and in ``shift`` those of ``clk`` equal ``func``'s. The mean arrival of
``clk`` is 5.2 ps later at SS than in release 1.x, and that of ``clk_lite`` 20.8 ps later, so a top
that carries both releases balances each to its own figures. The divider register captures
``clk_lite_phase`` 214.3 ps before the mean arrival at SS, 159.6 ps at TT and 129.0 ps at FF. The
sign-off run measured a port skew of 10.1 ps.

Timing model
~~~~~~~~~~~~

The Liberty model is new, since every register was placed again. The table gives the worst figure
of each group at the smallest slew and load, release 1.1's and release 2.0's, in ps. For inputs the
worst is the largest setup or hold, for outputs the latest and the earliest clock-to-output.

================================= ============ ================ ================
ports                             figure       SS, 1.1 / 2.0    FF, 1.1 / 2.0
================================= ============ ================ ================
``s_leaf_tdata``                  setup        211.1 / 208.3    87.5 / 80.6
``s_leaf_tdata``                  hold         166.8 / 171.1    111.0 / 119.8
``s_leaf_tvalid``, ``tlast``      setup        177.7 / 204.5    99.0 / 106.6
``s_leaf_tready``                 output max   567.0 / 496.1    329.2 / 286.9
``m_node_tready``                 setup        151.9 / 134.3    84.0 / 71.2
``m_node_tdata``, ``tuser``,      output max   506.3 / 510.8    272.0 / 274.4
``tlast``
``m_node_tdata``, ``tuser``,      output min   334.1 / 334.5    191.9 / 192.5
``tlast``
``m_node_tvalid``                 output max   496.9 / 505.5    293.5 / 296.5
AXI4-Lite inputs                  setup        424.1 / 297.6    185.7 / 146.4
AXI4-Lite inputs                  hold         173.9 / 191.5    100.8 / 110.9
AXI4-Lite outputs                 output max   480.7 / 480.2    247.6 / 247.9
AXI4-Lite outputs                 output min   360.1 / 396.3    189.2 / 206.4
``scan_in``                       setup        -37.6 / 33.7     -30.7 / 16.1
``scan_in``                       hold         162.9 / 182.6    104.6 / 116.5
``scan_out``                      output max   439.0 / 460.3    242.4 / 257.7
================================= ============ ================ ================

Every figure stays within its port budget, and the sign-off run met every budget at both
corners. The views check found the model optimistic against its routed netlist by at most 0.3 ps
at SS and 0.1 ps at FF, and pessimistic by up to 23.9 ps on leaf-stream hold at SS, as in release
1.x. The remarks of the section Timing model against the routed netlist hold unchanged.

Power and supply
~~~~~~~~~~~~~~~~

On the workload at SS the block takes 64.1 mW, of which 38.4 mW in the seven SRAMs at the
specification's figures, against 58.1 mW for release 1.x. The datapath runs 1.5 times as often,
but the SRAMs are charged at fixed figures. The static IR drop with the sources at the top's feed
points is 0.91% (5.7 mV), an estimate on typical-only SRAM views. Power times the root interval
gives 2.04 uJ a root against 2.76 uJ for release 1.1, 0.74 times as much.

Release 1.1
-----------

Release 1.1 adds the read-only register SLOTS (*Seosan-MTB interface*, section Register map). It
was made as an ECO on the routed database of release 1.0. The stage ``eco/slots.tcl`` placed 37
new cells in free sites beside the AXI4-Lite register file and the state store, moved and removed
no cell, and routed again only the nets whose pins changed. The figures in this section come from
run r16 on the ECO database (``runs/r16_eco1.rst``), and the release run r17 gave the same. The rest of this document gives release 1.0,
and holds for 1.1 wherever this section is silent.

Nothing changes at the pins. The LEF abstract of 1.1 equals that of 1.0 in outline, in all 686
pins (684 signals and the two supplies) and in all 26 obstruction lines (``make lef-compare`` on
the ECO database). The clock tree, the scan chains and the power grid are those of 1.0. The top
must still replace every view with the one built from the ECO database (``make eco1-views``
writes them under ``build/seosan_mtb_eco1/views``), because the timing model and the parasitics
changed.

The insertion delays, measured again on the ECO database, moved by 0.4 ps at most. Only the
``clk_lite`` registers, whose neighbours were routed again, arrive later.

============ ====== ====== =============================== ===============================
clock        mode   corner min / mean / max, skew in 1.0    min / mean / max, skew in 1.1
============ ====== ====== =============================== ===============================
``clk``      func   SS     235.4 / 247.9 / 257.0, 21.5     235.5 / 247.9 / 257.0, 21.5
``clk``      func   TT     174.5 / 183.7 / 193.3, 18.8     174.5 / 183.8 / 193.3, 18.8
``clk``      func   FF     139.3 / 147.5 / 157.2, 17.9     139.3 / 147.5 / 157.2, 17.9
``clk_lite`` func   SS     262.4 / 263.7 / 264.6, 2.2      262.8 / 264.1 / 264.9, 2.2
``clk_lite`` func   TT     184.5 / 185.8 / 186.6, 2.0      184.8 / 186.0 / 186.8, 2.0
``clk_lite`` func   FF     139.6 / 140.9 / 141.7, 2.0      139.8 / 141.1 / 141.8, 2.0
============ ====== ====== =============================== ===============================

All figures are in ps. The divider register's arrival moved by 0.1 ps at most (39.3 ps at SS,
28.9 ps at TT, 22.9 ps at FF), and in ``shift`` the figures of ``clk`` are those of ``func`` to
within 0.1 ps, as in 1.0.

The timing model changed on the AXI4-Lite ports and on outputs whose registers now drive the new
cells as well. The table gives the largest change of each group of Liberty figures, 1.1 less 1.0,
in ps. A positive change of a setup, hold or latest output figure asks more of the top, and a
positive change of an earliest output eases its hold. Every figure not in the table moved by less
than 2 ps.

===================================== ============ ========= =========
ports                                 figure       SS        FF
===================================== ============ ========= =========
``s_axil_araddr[11:2]``               setup        +98.0     +41.6
``s_axil_araddr[11:2]``               hold         -7.1      -3.6
``s_axil_arvalid``                    setup        +86.9     +40.2
``s_axil_arvalid``                    hold         -2.1      -1.2
``s_axil_awaddr[11:2]``               setup        +40.1     +21.2
``s_axil_awaddr[11:2]``               hold         +39.9     +15.0
``s_axil_awvalid``, ``s_axil_wvalid`` setup        +33.9     +17.7
``s_axil_awvalid``, ``s_axil_wvalid`` hold         -3.5      -2.2
``s_axil_wdata``, ``s_axil_wstrb``    setup        +29.3     +15.1
``s_axil_arready``, ``awready``,      output max   +20.6     +9.5
``wready``, ``bvalid`` 
``s_axil_arready``, ``awready``,      output min   +13.7     +6.0
``wready`` 
``s_axil_rvalid``                     output max   +12.7     +7.6
``s_axil_rvalid``                     output min   +14.0     +3.3
``s_axil_rdata``                      output max   +10.9     +4.5
``s_axil_rdata``                      output min   +8.6      +4.1
``s_leaf_tready``                     output max   +11.9     +6.0
``m_node_tvalid``                     output max   +10.4     +5.3
``scan_out``                          output max   +25.1     +12.0
``scan_out``                          output min   +18.7     +10.9
===================================== ============ ========= =========

The read address now passes through the decode of SLOTS into the read-data registers, and the
write address and the write data reach the new gate in front of the write response's error flag.
The outputs are slower because the registers that drive them (``arready_q``, ``awready_q``,
``core_reset_q``, ``lite_reset_q`` and the slot pointers) carry the new cells' inputs as well. The
largest AXI4-Lite setup figure is 418 ps at SS, within the 771 ps that the port budget leaves
inside the block, and the sign-off run of the ECO database met every port budget. The views check
found the 1.1 model optimistic against its routed netlist by at most 0.7 ps at SS and 0.2 ps at FF
(``s_axil_aresetn`` hold), and pessimistic by up to 24.7 ps, as in 1.0.

Block
-----

=================================== ==================================================================
item                                value
=================================== ==================================================================
die                                 185.058 x 142.83 um (26,431.8 um^2), fixed at RTL freeze
core                                182.898 x 140.67 um, 1.08 um from the die edge on every side
standard cells                      66,885, 9,471.3 um^2, of them 14.76% SLVT
macros                              seven SRAMs, 9,081.2 um^2
signal layers                       M1 to M7
layers left to the top              M8 and M9
supply nets                         VDD and VSS, 0.63 V at SS
=================================== ==================================================================

Pin map
-------

All pins lie on the die edge. Coordinates are the pin centres from the die's lower left corner.
M4 and M6 are horizontal and M5 and M7 vertical in the ASAP7 technology.

===================================== ====== ======== ===============================================
ports                                 edge   layers   position
===================================== ====== ======== ===============================================
``s_leaf_tdata`` (256)                west   M4, M6   y 1.26 to 87.31 um, bit-major, words alternate
                                                      M4 and M6
``s_leaf_tvalid``, ``s_leaf_tlast``,  west   M4, M6   y 104.75 to 106.76 um
``s_leaf_tready``
``m_node_tdata`` (256)                east   M4, M6   y 1.26 to 87.31 um, bit-major, words alternate
                                                      M4 and M6
``m_node_tuser`` (16),                east   M4, M6   y 104.75 to 113.72 um
``m_node_tvalid``, ``m_node_tlast``,
``m_node_tready``
``rst_n``, ``clk_lite_phase``,        north  M5, M7   x 46.72 to 47.48 um
``s_axil_aresetn``
AXI4-Lite write channels              north  M5, M7   x 47.89 to 70.61 um
AXI4-Lite read channels               north  M5, M7   x 70.96 to 91.36 um
``clk``                               north  M7       x 92.56 um, the centre of the edge
``scan_en``, ``test_mode``            north  M5, M7   x 109.31 to 110.16 um
``scan_in`` (16), ``scan_out`` (16)   north  M5, M7   x 111.04 to 138.13 um
===================================== ====== ======== ===============================================

In bit-major order bit b of every word of a stream lies at the height of the block's bit band b (2.7
um per band from y = 1.08 um), word 0 lowest, and bit 31 of each word, always 0 on the node stream,
above bit 30. The leaf-hash block that abuts the west edge should bring its bits out in the same
order.

Hand-off views
--------------

``make views`` builds every hand-off view from the final routed database of a clean checkout, and
``make views-check`` reads each one back with the tool that will use it. Views are built, not
committed. The timing views are written one corner a session, from the functional constraints
without the port driving cell, since the top times its own drivers.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - view
     - file under ``build/seosan_mtb/``
     - read back in r14
   * - GDS, merged, with fill
     - ``final/seosan_mtb.gds``
     - by the sign-off command's DRC and LVS (SRAM cells empty, the platform ships no SRAM
       layout)
   * - LEF abstract
     - ``views/seosan_mtb.lef``
     - BLOCK 185.058 x 142.83 um, 684 signal pins on M1 to M7 at the edge, 17 M7 straps each for
       VDD and VSS, nothing on M8 or M9
   * - netlist, without and with supply pins
     - ``views/seosan_mtb.v``, ``views/seosan_mtb_power.v``
     - 66,892 instances with 7 macros, ports as in the abstract; every cell's supply pins on VDD
       and VSS (the SRAM Liberty has no supply pins, so the macros are not judged)
   * - Liberty, SS, TT and FF
     - ``views/seosan_mtb_{slow,typical,fast}.lib``
     - 684 pins each
   * - SPEF, each corner
     - ``views/seosan_mtb_{slow,typical,fast}.spef``
     - 74,174 nets; 63 drivers without parasitics, none of them with a load
   * - SDC, ``func`` and ``shift``, as timed in the layout
     - ``views/seosan_mtb_{func,shift}.sdc``
     - read on the netlist with every query matching; clocks ``clk`` and ``clk_lite``, and ``clk``
   * - slice-placement script
     - ``flow/slices.tcl`` (source)
     - see Slice placement below

The kit has one set of extraction rules, so the three SPEF files hold the same values.

Timing model against the routed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` also times every port of the routed netlist with its SPEF at SS and FF and
compares each figure with the Liberty model. Both use the ``func`` constraints with the port
drivers, loads and 5% derates, with zero port delays against ``clk`` at its pin and no
uncertainty. The table gives one bit of each group and the largest difference of each kind. A
positive difference means the model is pessimistic.

====================== ====== ============ ========= ========= =======
port                   corner figure       Liberty   routed    diff
====================== ====== ============ ========= ========= =======
``m_node_tdata[0]``    SS     output max   520.6     520.3     0.3
``m_node_tdata[0]``    SS     output min   438.2     438.1     0.1
``s_axil_rdata[0]``    SS     output max   462.6     462.4     0.2
``s_axil_wdata[0]``    SS     setup        190.6     189.5     1.0
``s_leaf_tdata[0]``    SS     setup        158.8     158.5     0.3
``s_leaf_tdata[0]``    SS     hold         149.3     149.3     0.0
``s_leaf_tdata[13]``   SS     hold         171.6     146.9     24.7
``s_axil_araddr[2]``   SS     setup        309.6     286.4     23.2
``m_node_tdata[0]``    FF     output max   281.6     281.3     0.3
``s_leaf_tdata[0]``    FF     setup        57.6      57.6      0.0
``s_leaf_tdata[230]``  FF     hold         107.8     98.4      9.3
``s_axil_araddr[3]``   FF     setup        110.8     99.4      11.3
====================== ====== ============ ========= ========= =======

All 1,322 port figures appear in both at each corner. The model is optimistic by at most 0.6 ps at
SS and 0.2 ps at FF (``s_axil_aresetn`` hold). Three differences matter to the top:

* The clock-to-output arcs carry no derate. They agree with sign-off only when the top applies its
  own 5% cell derate to the block, and are about 5% optimistic without it. The setup and hold
  figures already hold the block's derates.
* Setup and hold on about 170 inputs of the leaf stream and the AXI4-Lite address are pessimistic
  by up to 24.7 ps at SS and 11.3 ps at FF. The model writer adds this margin, so the top loses
  that much on those ports.
* The model relates every port to ``clk``, the AXI4-Lite ports included. The top times the
  AXI4-Lite ports on ``clk_lite`` with a two-cycle setup multicycle and a one-cycle hold
  multicycle against ``clk``, or from its own ``clk_lite`` definition, so that their 980 ps budget
  is not checked against the 889 ps period.

Clocks
------

``clk`` drives every core register, 889 ps in ``func`` and 10 ns in ``shift``. ``clk_lite`` is
made inside the block by the register ``lite_divider_q``, which samples ``clk_lite_phase`` on every
rising edge of ``clk``. The top drives ``clk_lite_phase`` from its own divider, the one that clocks
its AXI4-Lite master, so that every slice and the master share one phase. ``clk_lite_phase`` is
the next state of that divider, 1 in the ``clk`` cycle before the master's clock rises, not the
divider's output. With the output, ``clk_lite`` would rise one ``clk`` period after the master's
clock, which takes half of the AXI4-Lite ports' budget and does not show in the timing model,
because the model relates those ports to ``clk``. The input must toggle on every ``clk`` cycle, hold
a known value from the first ``clk`` edge of the power-on reset, and keep toggling through every
reset. ``clk_lite`` then rises on the ``clk`` edge that samples ``clk_lite_phase`` at 1, the same
edge on which the master's clock rises. In ``shift`` the block clocks its register file from ``clk``
and the input has no effect.

Insertion delay
~~~~~~~~~~~~~~~

The top balances all sixteen slices and the NTT engines to the figures below, from
``make clock-check`` on the extracted routed layout, one mode and corner a session. Insertion
delay is the late arrival at the clock pins of the sinks: every register and the seven SRAMs of
the clock, 9,117 for ``clk`` and 83 for ``clk_lite`` in ``func``, and 9,200 for ``clk`` in
``shift``, where the register file is on ``clk``. The divider register is not a sink. It is clocked
from the root net beside the clock pin, so that ``clk_lite`` reaches its registers when ``clk``
reaches its own, and its arrival is given apart.

============ ====== ====== ======== ======== ======== ======= ======== ===================
clock        mode   corner minimum  mean     maximum  skew    divider  skew with divider
============ ====== ====== ======== ======== ======== ======= ======== ===================
``clk``      func   SS     235.4    247.9    257.0    21.5    39.3     217.7
``clk``      func   TT     174.5    183.7    193.3    18.8    28.9     164.4
``clk``      func   FF     139.3    147.5    157.2    17.9    22.8     134.3
``clk_lite`` func   SS     262.4    263.7    264.6    2.2
``clk_lite`` func   TT     184.5    185.8    186.6    2.0
``clk_lite`` func   FF     139.6    140.9    141.7    2.0
``clk``      shift  SS     235.4    247.9    257.0    21.5    39.3     217.7
``clk``      shift  TT     174.5    183.7    193.3    18.8    28.9     164.4
``clk``      shift  FF     139.3    147.5    157.2    17.9    22.8     134.3
============ ====== ====== ======== ======== ======== ======= ======== ===================

All figures are in ps. The specification's limits at SS, 350 ps and 80 ps of skew for ``clk`` and
420 ps and 80 ps for ``clk_lite``, are met over the sinks. With the divider counted as a sink of
``clk``, the spread is 217.7 ps at SS.

Port timing
~~~~~~~~~~~

The external delays of the ports count from the mean arrival of the clock at the block's
registers, as *Seosan-MTB interface*, section Port timing, gives: 247.9 ps for ``clk`` and 263.7
ps for ``clk_lite`` at SS, 183.7 and 185.8 ps at TT, 147.5 and 140.9 ps at FF. The top charges that
insertion delay to its own side of each path. The sign-off run measured a port skew of 10.7 ps
between the port registers and that mean.

================= ============ ========== ============== ===================================
ports             clock        period     external delay left inside the block, at least
================= ============ ========== ============== ===================================
``s_leaf_*``      ``clk``      889 ps     355 ps         507 ps
``m_node_*``      ``clk``      889 ps     400 ps         462 ps
``s_axil_*``      ``clk_lite`` 1,778 ps   980 ps         771 ps
other inputs      ``clk``      889 ps     445 ps         417 ps
every port,       ``clk``      10 ns      4 ns           5,973 ps
``shift``
================= ============ ========== ============== ===================================

Early capture of ``clk_lite_phase``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The divider samples ``clk_lite_phase`` at its own clock arrival, 39.3 ps at SS, 28.9 ps at TT and
22.8 ps at FF, which is 208.6, 154.8 and 124.7 ps before the mean arrival that the other ports
count from. The top must time ``clk_lite_phase`` to that capture: its setup budget shrinks and its
hold budget grows by that amount, so ``clk_lite_phase`` should reach the pin early in the cycle
and need not be held long. In the sign-off configuration the divider is listed under
``[[timing.offset]]`` with this reason, and the block's own timing of the input is met.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, with their pins on the north
edge east of the clock. They shift at 100 MHz on ``clk`` with ``test_mode`` and ``scan_en`` at 1,
and capture with ``scan_en`` at 0. The chains are stitched by location after global placement, so
their order changes with every placement, and the top's patterns come from the final netlist.
``make scan-check`` shifts a pattern through every chain of the final netlist.

===================================== =========================================
item                                  value
===================================== =========================================
chains                                16, 574 or 575 flops, 0.2% apart
scan flops                            9,194, every register of the block
scan flop                             ``SDFHx1_ASAP7_75t_L``, inverting output, so
                                      each chain inverts at every stage
test inputs                           ``test_mode`` and ``scan_en``, held at 0 in
                                      ``func``
===================================== =========================================

While ``test_mode`` is 1 the SRAM wrappers hold ``ce_in`` low, so scan neither reads nor writes a
macro, and the macros are not tested by scan. ``test_mode`` changes only while both resets are
asserted. The constants (words 0 to 145 of the constants window) must be loaded again after any use
of scan, before RUN is set.

Power
-----

The block has the supply nets VDD and VSS. Its power pins are its M7 straps, vertical, 0.544 um
wide, 17 for each net at a pitch of 10.8 um. The top's M8 and M9 straps cross the block, which uses
neither layer, and connect to the M7 straps. The top feeds the block at a pitch of 10.8 um along
each strap.

The static IR drop of r14 is 0.73% (4.6 mV) on VDD and VSS, against the 3% of the specification,
with an ideal source on each M7 strap every 10.8 um standing for the chip's feed points. The drop
of the chip's grid above those points belongs to the top's budget, which the two levels share. The
analysis takes 2.5 mW in each 256x128 and 64x256 macro and 1 mW in the 256x32 macro, 16 mW in all,
and the standard cells' power from the workload run's activity, 58.1 mW at SS in all.

Node stream
-----------

TLAST on ``m_node`` marks a root only. It does not close a packet of one subtree, because the nodes
of two subtrees interleave. On the workload 49 nodes of subtree n + 1 leave before the root of
subtree n, with three power units and with two. A DMA engine or FIFO that stores the nodes files
each one by the tag, level and index in ``m_node_tuser``. The tag is the subtree number modulo 16,
counted from the end of the last core reset with aborted subtrees included, so it restarts at 0
after ``rst_n``. Within one subtree each node follows its two children and the root comes last.

A complete subtree sends its 255 nodes exactly once. An aborted subtree sends some nodes, never a
root, and sets an ERROR bit. ``m_node_tready`` may stay low for any time. Finished nodes then wait
inside the block and the leaf stream is held off, and no node is lost.

Resets
------

Both resets are active low and synchronous, ``rst_n`` to ``clk`` and ``s_axil_aresetn`` to
``clk_lite``.

==================================== =====================================================
requirement                          value
==================================== =====================================================
minimum length of each reset         4 ``clk`` cycles (two ``clk_lite`` edges for
                                     ``s_axil_aresetn``)
power-on                             both asserted together for at least that length,
                                     with ``clk`` running and ``clk_lite_phase`` toggling
release                              in either order
``s_axil_aresetn``                   asserted with the reset of the AXI4-Lite master, as
                                     AXI4 requires
``test_mode``                        changed only while both resets are asserted
==================================== =====================================================

``rst_n`` alone drops the work in flight and restarts the subtree count at 0. If the leaf source
goes on with an interrupted subtree after the reset, the block counts its remaining beats as a new
subtree. The TLAST that ends them aborts that subtree as early and sets ERROR.TLAST_EARLY, and the
next beat starts subtree 1. If RUN is 1 the engine restarts by itself after the reset.
``s_axil_aresetn`` alone clears RUN, and the engine drains without losing a node.

After power-on, software loads the constants into words 0 to 145 of the constants window and then
writes RUN. ACTIVE is 1 from the 23rd ``clk`` edge after the ``clk_lite`` edge that takes that
write.

Slice placement
---------------

``flow/slices.tcl`` places the sliced registers in their 31 bands. It runs as the stage after the
scan-flop swap, on the database of that stage, and must run again after any resynthesis or netlist
ECO, before global placement (``make`` does so whenever the netlist changes).

It matches the registers by name, with the database's escaped brackets allowed:
``u_quad_lane.state_q[i]``, ``u_mix_layer.stage_q[i]`` and ``u_mix_layer.out_q[i]``, where bit b of
word w is index 31 w + b, and ``*.operand_a_q[b]`` and ``*.operand_b_q[b]`` of every modular
multiplier. Each group is a column of the central region, from west to east words 0 to 7, the
power units' multipliers, the lane's multipliers and words 8 to 15. Each register goes into its
bit's band at the centre of its column, on the nearest free site of the band's rows, and is fixed
there.

The script stops with an error when a register finds no free site in its band, and when a word
has no register at all. A register whose name no longer matches is left to global placement, so
``make band-check`` on the routed database counts the registers of every sliced word and multiplier
operand against the expected numbers and fails on any that is missing or outside its band. Run
r13 placed all 1,798 registers of a netlist resynthesized without SLVT cells, and the band check
passed on its routed database.

Known limitations
-----------------

* The SRAM views of the platform are typical only, and the platform ships no SRAM layout. Timing
  through the macros, power and IR are estimates, and DRC and LVS take the macros as black boxes
  with their LEF pins.
* The abstract covers M1 to M7 over the whole block. The top's router access to the pins was not
  tried.
* Hold at FF meets by 3.7 ps on scan-chain hops inside the block in release 1.x, by 2.3 ps on
  leaf-stream inputs in release 2.0, by 3.8 ps on leaf-stream inputs and 3.9 ps inside the block
  in release 2.1 (section Release 2.1, Hold margin at the top), by 2.6 ps on a scan-chain hop
  inside the block in release 2.2, by 2.2 ps on a leaf-stream input in releases 2.3 and 2.4, and by
  1.9 ps on a leaf-stream input in release 2.5. Flat timing at the top was not run.
* Three mutants survive the mutant check in release 1.x (90% of 30, 100% of 20 in control logic)
  and two in releases 2.0 to 2.5 (93.3%), none of them observable at the ports. The testbench notes
  give each reason.
