Seosan-MTB integration
======================

Each slice is one hard block ``seosan_mtb``, placed sixteen times on the chip beside the NTT
engines. Leaf digests enter on the west edge and nodes leave on the east edge, and the clock,
AXI4-Lite, resets and scan come in on the north edge. The ports and their protocols are given in
*Seosan-MTB interface*, and the function in *Seosan-MTB specification*.

Block
-----

=================================== ==================================================================
item                                value
=================================== ==================================================================
die                                 185.06 x 142.83 um, from the present synthesis, final at RTL freeze
core margin                         1.08 um on every side
west edge                           leaf stream, 259 pins on M4 and M6
east edge                           node stream, 275 pins on M4 and M6
north edge                          ``clk`` at the centre on M7, 149 further pins on M5 and M7
signal layers                       M1 to M7
layers left to the top              M8 and M9
=================================== ==================================================================

Leaf and node data pins are in bit-major order, so bit b of each word lies at the height of the
block's bit band b, between y = 1.08 and 87.48 um.

Hand-off views
--------------

``make views`` builds every hand-off view from a clean checkout, and ``make`` alone stops at the
GDS and the clock check. The timing views are written one corner a session, from the functional
constraints without the port driving cell, since the top times its own drivers.

.. list-table::
   :header-rows: 1
   :widths: 22 46 12 20

   * - view
     - file
     - make target
     - status
   * - netlist, synthesized
     - ``build/seosan_mtb/synth/seosan_mtb.v``
     - ``synth``
     - built, without scan chains
   * - netlist, routed
     - ``build/seosan_mtb/final/seosan_mtb.v``
     - ``final``
     - built, run r03
   * - GDS
     - ``build/seosan_mtb/final/seosan_mtb.gds``
     - ``gds``
     - built, run r03 (SRAM cells empty, the platform ships no SRAM layout)
   * - LEF abstract
     - ``build/seosan_mtb/views/seosan_mtb.lef``
     - ``views``
     - built from r03
   * - Liberty, slow, typical and fast corners
     - ``build/seosan_mtb/views/seosan_mtb_CORNER.lib``
     - ``views``
     - written from r03
   * - SPEF, each corner
     - ``build/seosan_mtb/views/seosan_mtb_CORNER.spef``
     - ``views``
     - built from r03
   * - SDC, ``func`` mode, as read by the layout
     - ``build/seosan_mtb/views/seosan_mtb_func.sdc``
     - ``views``
     - built from r03
   * - SDC source files, ``func`` and ``shift``
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     -
     - source files

Both SDC files read ``constraints/environment.sdc`` (port drivers and derates) and take the clocks'
mean arrival from the SDC helper of the sign-off command. They hold ideal clocks.

Clocks
------

``clk`` drives every core register, 889 ps in ``func`` and 10 ns in ``shift``. ``clk_lite`` is
made inside the block by the register ``lite_divider_q``, which samples ``clk_lite_phase`` on every
rising edge of ``clk``. The top drives ``clk_lite_phase`` from its own divider, the one that clocks
its AXI4-Lite master, so that every slice and the master share one phase. The input must toggle on
every ``clk`` cycle, hold a known value from the first ``clk`` edge of the power-on reset, and keep
toggling through every reset. ``clk_lite`` then rises on the ``clk`` edge that samples
``clk_lite_phase`` at 1, the same edge on which the master's clock rises. In ``shift`` the block
clocks its register file from ``clk`` and the input has no effect.

The top balances all sixteen slices and the NTT engines to the block's insertion delay. The limits
hold at SS with 5% OCV. The figures below are from the routed layout of run r03, on extracted
wires, one mode and corner a session (``make clock-check``). Skew in ``shift`` includes the
``clk_lite`` divider, which is clocked from the root net beside the pin and so captures
``clk_lite_phase`` about 210 ps before the mean arrival at SS.

============ ======= ====== ======================== ================= =======================
clock        mode    corner insertion delay          skew              limit
============ ======= ====== ======================== ================= =======================
``clk``      func    SS     275.0 ps                 26.5 ps           350 ps, skew 80 ps
``clk``      func    FF     167.5 ps                 22.0 ps
``clk_lite`` func    SS     265.6 ps                 13.2 ps           420 ps, skew 80 ps
``clk_lite`` func    FF     141.8 ps                 7.3 ps
``clk``      shift   SS     275.0 ps                 237.1 ps
``clk``      shift   FF     167.5 ps                 145.8 ps
============ ======= ====== ======================== ================= =======================

The external delays of the ports count from the mean arrival of the clock at the block's
registers, as *Seosan-MTB interface*, section Port timing, gives. The top therefore charges the
insertion delay to its own side of each path.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, with their pins on the north
edge east of the clock. They shift at 100 MHz on ``clk`` with ``test_mode`` and ``scan_en`` at 1,
and capture with ``scan_en`` at 0. The chains are stitched by location after global placement, so
their order changes with every placement, and the top's patterns come from the final netlist.

===================================== =========================================
item                                  value
===================================== =========================================
chains                                16, balanced within 5%
scan flops, two power units           9,194, 574 or 575 per chain
source of the figures                 the stitching of the present netlist after
                                      global placement
===================================== =========================================

While ``test_mode`` is 1 the SRAM wrappers hold ``ce_in`` low, so scan neither reads nor writes a
macro, and the macros are not tested by scan. ``test_mode`` changes only while both resets are
asserted. The constants (words 0 to 145 of the constants window) must be loaded again after any use
of scan, before RUN is set.

Power
-----

The block has the supply nets VDD and VSS. Its power pins are its M7 straps, vertical, 0.544 um
wide and 10.8 um apart per net, starting 1.5 um from the core edge. The top's M8 and M9 straps
cross the block, which uses neither layer, and connect to the M7 straps. The top feeds the block at
a pitch of 10.8 um.

Static IR drop inside the block stays within 3% per rail (18.9 mV at 0.63 V), measured from a
source on each M7 strap every 10.8 um, which stands for the chip's feed points. The drop of the
chip's grid above those points belongs to the top's budget. The IR analysis takes 2.5 mW in each
256x128 and 64x256 macro and 1 mW in the 256x32 macro, 16 mW in all, and the standard cells' power
from the workload run's activity.

Node stream
-----------

TLAST on ``m_node`` marks a root only. It does not close a packet of one subtree, because the nodes
of two subtrees interleave. In the slot-level model 54 nodes of subtree n + 1 leave before the root
of subtree n. A DMA engine or FIFO that stores the nodes files each one by the tag, level and index
in ``m_node_tuser``. The tag is the subtree number modulo 16, counted from the end of the last core
reset with aborted subtrees included, so it restarts at 0 after ``rst_n``. Within one subtree each
node follows its two children and the root comes last.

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
writes RUN. The engine is active about 23 ``clk`` cycles later.
