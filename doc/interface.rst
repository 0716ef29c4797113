Seosan-MTB interface
====================

Seosan-MTB takes leaf digests on a 256-bit AXI4-Stream slave on its west edge and sends tree nodes
on a 256-bit AXI4-Stream master on its east edge, both on the core clock ``clk``. An AXI4-Lite slave
on the north edge, on the divided clock ``clk_lite``, starts and stops the engine, loads the
constants and reports status and errors. The function behind the ports is given in
*Seosan-MTB specification*.

Releases
--------

Release 2.5 is release 2.4 with the tree walker's counts of compressions in flight widened to five
bits, made in the metal and via layers alone. Its ports, protocols, register map, ID, port budgets,
throughput in cycles and pin positions are release 2.4's, and everything below holds for it.
Releases 1.0 to 2.4 break the rules of sections Leaf stream and Node stream after a subtree is
aborted while it holds every channel (*Seosan-MTB specification*, section Subtrees and levels).

Release 2.4 is release 2.3 with the field PEAK in SLOTS (section Register map), made in the metal
and via layers alone. Its ports, protocols, ID, port budgets, throughput in cycles and pin
positions are release 2.3's, and everything below that holds for release 2.3 holds for release 2.4,
apart from SLOTS bits 13:8.

Release 2.3 is release 2.2 with spare cells in its base layers. Its ports, protocols, register
map, ID, port budgets, throughput in cycles and pin positions are release 2.2's, and everything
below that holds for release 2.2 holds for release 2.3.

Release 2.2 has release 2.1's ports, protocols, register map and ID, and the same slot and
throughput in cycles, at 833 ps on ``clk`` and 1,666 ps on ``clk_lite``. The stream and AXI4-Lite
ports keep their external delays, and the other ports in ``func`` get 417 ps, half the period
(section Port timing). Its pins keep their edges, layers and order, at the positions that
*Seosan-MTB integration*, section Release 2.2, gives. Everything below that names release 2.1
holds for release 2.2 too, at its clock.

Release 2.1 has release 2.0's ports, port budgets, protocols, register map and ID, and the same
slot and throughput. Its clock gates change no port's behaviour, and its pins keep their edges,
layers and order in a smaller outline, at the positions that *Seosan-MTB integration*, section
Release 2.1, gives. Everything below that names release 2.0 holds for release 2.1 too.

Release 2.0 has the ports, port timing and register map of release 1.1 unchanged, SLOTS at 0x018
included. Its pins keep their edges, layers and order in a larger outline, and ID reads the same
0x4D544231. Software therefore cannot tell the releases apart by their registers, and the top,
which knows which slice it carries, must. Release 2.0 runs
three power units where release 1.x runs two, so its slot is 14 cycles instead of 21. It sustains
one compression every 140 cycles and one root every 35,700 cycles, against 210 and 53,550 in
release 1.x. The slot also sets the longest wait for ACTIVE after a stop and the fastest rise of
SLOTS, both given under Register map. The minimum reset lengths do not depend on the slot and are
the same in every release.

Ports
-----

The module header lists the ports in this order. The west and east pins use M4 and M6, and the
north pins M5 and M7.

================== === ===== ================= ===== ================================================
port               dir width clock             edge  function
================== === ===== ================= ===== ================================================
``clk``            in  1                       north core clock, pin at the centre of the edge
``rst_n``          in  1     ``clk``           north core reset, active low
``clk_lite_phase`` in  1     ``clk``           north next state of the AXI4-Lite master's clock
                                                     divider (not its output), toggles every cycle
``s_leaf_tdata``   in  256   ``clk``           west  leaf digest, word w in bits 32w + 31 to 32w
``s_leaf_tvalid``  in  1     ``clk``           west  leaf beat valid
``s_leaf_tlast``   in  1     ``clk``           west  last leaf (255) of a subtree
``s_leaf_tready``  out 1     ``clk``           west  leaf beat accepted
``m_node_tdata``   out 256   ``clk``           east  node digest, word j in bits 32j + 31 to 32j
``m_node_tuser``   out 16    ``clk``           east  subtree tag, level and index
``m_node_tvalid``  out 1     ``clk``           east  node beat valid
``m_node_tlast``   out 1     ``clk``           east  the node is a root
``m_node_tready``  in  1     ``clk``           east  node beat accepted
``s_axil_aresetn`` in  1     ``clk_lite``      north AXI4-Lite reset, active low
``s_axil_awaddr``  in  12    ``clk_lite``      north write address (bytes)
``s_axil_awprot``  in  3     ``clk_lite``      north ignored
``s_axil_awvalid`` in  1     ``clk_lite``      north
``s_axil_awready`` out 1     ``clk_lite``      north
``s_axil_wdata``   in  32    ``clk_lite``      north
``s_axil_wstrb``   in  4     ``clk_lite``      north
``s_axil_wvalid``  in  1     ``clk_lite``      north
``s_axil_wready``  out 1     ``clk_lite``      north
``s_axil_bresp``   out 2     ``clk_lite``      north OKAY (0) or SLVERR (2)
``s_axil_bvalid``  out 1     ``clk_lite``      north
``s_axil_bready``  in  1     ``clk_lite``      north
``s_axil_araddr``  in  12    ``clk_lite``      north read address (bytes)
``s_axil_arprot``  in  3     ``clk_lite``      north ignored
``s_axil_arvalid`` in  1     ``clk_lite``      north
``s_axil_arready`` out 1     ``clk_lite``      north
``s_axil_rdata``   out 32    ``clk_lite``      north
``s_axil_rresp``   out 2     ``clk_lite``      north OKAY (0) or SLVERR (2)
``s_axil_rvalid``  out 1     ``clk_lite``      north
``s_axil_rready``  in  1     ``clk_lite``      north
``scan_en``        in  1                       north scan enable, 0 in ``func``
``test_mode``      in  1                       north 1 in ``shift``, 0 in ``func``
``scan_in``        in  16    ``clk`` in shift  north scan chain inputs
``scan_out``       out 16    ``clk`` in shift  north scan chain outputs, 0 until the chains are
                                                     stitched
================== === ===== ================= ===== ================================================

Release 2.0 sets the parameter ``POWER_UNITS`` to 3 and release 1.x to 2. It changes no port.

Leaf stream
-----------

A beat carries one leaf digest of eight 32-bit words and is taken at a rising edge of ``clk`` with
``s_leaf_tvalid`` and ``s_leaf_tready`` both high. There is no TKEEP, TSTRB or TUSER. Every 256
beats form a subtree, and TLAST is set on leaf 255 and on no other. The walker's framing rules for a
wrong TLAST are given in *Seosan-MTB specification*, section Leaf framing.

A word with bit 31 set or equal to 0x7FFFFFFF is non-canonical. The leaf buffer stores every beat
as it arrives, and the word is reduced modulo p (the value of the whole 32-bit word) when the beat
reaches the head of the buffer, and then used. ERROR.NONCANONICAL is set for every beat taken with a
non-canonical word, also when the walker later drops the beat (after a missing TLAST, or a lone
leaf at an early TLAST). The reference model sets the flag for the same beats.

``s_leaf_tready`` is a register output. It follows its conditions one cycle late, so a beat can be
taken in the cycle after ACTIVE falls, and the two-entry buffer holds it. It is low while ACTIVE is
0 and while the buffer is full. It is also low while subtree n may not yet start (its level-buffer
half is still in use), apart from up to two beats of subtree n that the leaf buffer takes behind the
last beat of subtree n - 1. It is forced low in every cycle in which CORE_RESET is 1. A core reset
empties the buffer. The block takes 256 leaves per root interval on average (35,700 cycles in
release 2.0, 53,550 in release 1.x), so the stream is idle most of the time and ready comes in
bursts.

Node stream
-----------

A beat carries one node and is taken at a rising edge of ``clk`` with ``m_node_tvalid`` and
``m_node_tready`` both high. All ``m_node`` outputs are register outputs. Once ``m_node_tvalid`` is
high it stays high with the same beat until the beat is taken, except that a core reset withdraws
it.

=================== ========= ======================================================
field               bits      value
=================== ========= ======================================================
digest word j       tdata     bits 32j + 30 to 32j, bit 32j + 31 is 0, j = 0 to 7
tag                 tuser     bits 15 to 12, subtree number modulo 16, counted from
                              the end of the last core reset, aborted subtrees included
level               tuser     bits 11 to 8, 1 to 8
index               tuser     bits 7 to 0, 0 to 256 / 2^level - 1
last                tlast     1 on a root (level 8) only
=================== ========= ======================================================

The nodes of two subtrees interleave, and TLAST does not close a packet of one subtree. The tag in
``m_node_tuser`` names each node's subtree, and a receiver files nodes by tag, level and index.
Nodes leave in the order in which their compressions were admitted, which is also the order in
which they finish, so each node follows its two children and the root comes last. A complete
subtree sends 255 nodes exactly once. An aborted subtree sends the level 1 node of every complete
leaf pair, including the pair that the TLAST beat closes and pair 127 when TLAST is missing, the
higher nodes whose admission was committed before the walker checked the beat that caused the
abort, and no root.

A beat counts as sent, for NODES, ROOTS and the release of its state slot, one cycle after the
transfer. A core reset empties the two-entry node buffer. A node still offered when ``core_reset_q``
rises is withdrawn and never sent.

``m_node_tready`` may stay low for any time. Finished nodes wait inside the block, admission stops
when all 32 state slots are full, and the leaf stream is held off in turn. No node is lost.

AXI4-Lite
---------

The slave follows AXI4-Lite with 12-bit byte addresses and 32-bit data. ``s_axil_awprot`` and
``s_axil_arprot`` are ignored, and address bits 1 and 0 are ignored.

* One transaction is handled at a time. After it accepts a read or a write, the slave accepts
  nothing more until that transaction's response has been taken (a core access has ended by then).
* ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are register outputs. When the slave
  is idle and sees ``s_axil_awvalid`` and ``s_axil_wvalid`` both high at a ``clk_lite`` edge,
  ``s_axil_awready`` and ``s_axil_wready`` are high together for the following cycle, and address
  and data are taken at its end. A master that presents only one of them waits.
* ``s_axil_arready`` is high for the cycle after an idle slave sees ``s_axil_arvalid`` high and no
  write valid on both channels, since a write that is ready in the same cycle is taken first.
* A transaction offered in the first ``clk_lite`` cycle after a reset is therefore taken at the
  end of the second.
* ``s_axil_bvalid`` and ``s_axil_rvalid`` are never high together. Each holds with its response
  until ``s_axil_bready`` or ``s_axil_rready`` takes it. A register access is answered in the cycle
  after it is taken. An access that needs the core (CONST, or a write of ERROR) takes a few cycles
  more, a number that is not fixed.
* The readies, ``s_axil_bvalid`` and ``s_axil_rvalid`` are forced low in every cycle in which
  ``lite_reset_q`` is 1. Every accepted transaction is answered unless ``s_axil_aresetn``
  intervenes.

Register map
~~~~~~~~~~~~

============== ========= ====== =========== =================================================
offset         name      access reset       content
============== ========= ====== =========== =================================================
0x000          ID        RO     0x4D544231  block identifier
0x004          CONTROL   RW     0           engine control
0x008          STATUS    RO                 engine state
0x00C          ERROR     RW1C   0           error flags
0x010          ROOTS     RO     0           roots sent on ``m_node`` since the last core
                                            reset, 32 bits, wrapping
0x014          NODES     RO     0           nodes sent on ``m_node`` since the last core
                                            reset, 32 bits, wrapping
0x018          SLOTS     RO     0           state slots occupied, 0 to 32
0x400 to 0x7FC CONST     RW                 constants memory word (offset - 0x400) / 4
============== ========= ====== =========== =================================================

CONTROL resets with ``s_axil_aresetn``, and ERROR, ROOTS, NODES and SLOTS with ``rst_n``. The constants
memory has no reset. Bits not listed below read as 0 and ignore writes.

============== ==== =============== ============================================================
register       bit  field           meaning
============== ==== =============== ============================================================
CONTROL        0    RUN             1 lets the engine run, 0 stops admission and drains
STATUS         0    BUSY            a state slot is occupied or the constants preload runs
STATUS         1    ACTIVE          the core has seen RUN and finished the preload, so work is
                                    admitted
STATUS         2    CORE_RESET      the core is in reset (``core_reset_q``)
ERROR          0    TLAST_EARLY     a subtree was aborted by TLAST before leaf 255
ERROR          1    TLAST_MISSING   a subtree was aborted by leaf 255 without TLAST
ERROR          2    NONCANONICAL    a leaf word was at or above 0x7FFFFFFF
SLOTS          5:0  COUNT           state slots occupied, 0 to 32
SLOTS          13:8 PEAK            greatest COUNT in any ``clk`` cycle since the last core
                                    reset, 0 to 32 (release 2.4)
============== ==== =============== ============================================================

CONTROL and ERROR honour byte 0 of WSTRB, and a write whose ``s_axil_wstrb[0]`` is 0 changes
nothing. A write of 1 to an ERROR bit clears it. Every write of ERROR is passed to the core, which
clears the bits given, unless the core is in reset. A write of ERROR with ``s_axil_wstrb[0]`` at 0
is an empty clear and returns OKAY unless CORE_RESET is 1. A core reset clears ERROR, ROOTS, NODES
and SLOTS. NONCANONICAL is set at the ``clk`` edge after the one that takes the beat, TLAST_EARLY
and TLAST_MISSING at the second ``clk`` edge after the walker checks the TLAST (*Seosan-MTB
specification*, section Leaf framing).

A state slot is occupied, and counts in COUNT, from the cycle after its admission is committed until
its node counts as sent. Every admitted compression frees its slot this way, those of aborted
subtrees included.
BUSY is 1 whenever COUNT is not 0, and also while the constants preload runs. COUNT reads 0 while
CORE_RESET is 1. STATUS, ERROR, ROOTS, NODES and SLOTS return the values of the ``clk`` cycle that
ends at the edge that accepts the read.

PEAK is the greatest value that COUNT has had in any ``clk`` cycle since the last core reset. A
core reset clears it, and it reads 0 while CORE_RESET is 1. An AXI4-Lite reset leaves it as it is.
COUNT and PEAK of one read come from the same cycle, and that cycle's COUNT is included in PEAK,
so PEAK is never below the COUNT of the same read or of any earlier read since the last core
reset. On the workload of *Seosan-MTB specification*, section Throughput, with the node port
always ready, PEAK reads 16. SLOTS bits 7:6 and 31:14 read 0. Releases 2.3 and earlier read
bits 13:8 as 0, so a read with COUNT above 0 and PEAK at 0 comes from one of them.

Release 1.1 added SLOTS, release 2.0 has release 1.1's register map, and release 2.4 added PEAK. In release 1.0 the
offset 0x018 is unmapped and gets SLVERR. At most one state is admitted per slot, so COUNT rises by
at most one every 14 cycles in release 2.0 and every 21 in release 1.x.

When RUN rises, the core waits until no state is in flight, preloads the constants and then sets
ACTIVE. With no state in flight, ACTIVE is 1 from the 23rd ``clk`` edge after the ``clk_lite`` edge
that takes the CONTROL write, or, with RUN at 1, after the first edge that samples ``rst_n`` high.
After a stop in mid-traffic, or after ``s_axil_aresetn``, it can wait up to one compression (2,100
cycles in release 2.0, 3,150 in release 1.x) for the states still in their rounds. When RUN falls,
``s_leaf_tready`` is low within three ``clk`` cycles, no further state is admitted, and BUSY falls
once the last admitted node has been accepted. Leaf beats taken before that stay buffered for the
next run. An admission that was decided before ACTIVE fell is cancelled if ACTIVE is 0 when its
state would be loaded.

The constants memory layout (round constant c_r word w at word 16r + w, α at 144, β at 145) is
given in *Seosan-MTB specification*, section Memories. The constants must be loaded before RUN is
first set, and again after any use of scan.

Responses
~~~~~~~~~

Every access gets OKAY except in the cases below. A read that gets SLVERR returns 0. An access that
gets SLVERR has no effect, unless a core reset interrupted it. When the core enters reset in the
cycle in which it acknowledges an access, the response is SLVERR.

================================== =================================================== ========
access                             condition                                           response
================================== =================================================== ========
CONST read or write                RUN is 1, BUSY is 1 or CORE_RESET is 1 in the       SLVERR
                                   ``clk`` cycle that ends at the edge that accepts
                                   the access
CONST write                        WDATA is 0x7FFFFFFF or above                        SLVERR
CONST write                        WSTRB is not 4'b1111                                SLVERR
ERROR write                        CORE_RESET is 1                                     SLVERR
CONST access or ERROR write        the core enters reset while it is in progress       SLVERR
read or write                      offset 0x01C to 0x3FC or 0x800 to 0xFFC             SLVERR
write to ID, STATUS, ROOTS, NODES, none                                                OKAY,
SLOTS                                                                                  ignored
================================== =================================================== ========

A CONST or ERROR write that a core reset interrupts may have taken effect even though it returns
SLVERR, and it may have been performed twice. Reads of ID, CONTROL, STATUS, ERROR, ROOTS, NODES
and SLOTS and writes of CONTROL always get OKAY, also during a core reset.

Meeting requests
----------------

Where two requests can meet on one address or resource, the outcome is fixed as below, or the
order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - AW and W valid together with AR in one cycle
     - The write is taken first. The read is taken only after the write response has been taken,
       and returns the state after the write.
   * - AW valid without W, with AR
     - The write is not ready, so the read is taken.
   * - CONST access and the engine's constant reads
     - They never meet. The engine reads the constants memory only while RUN or BUSY is 1, when a
       CONST access gets SLVERR, and RUN cannot change while a CONST access is in progress.
   * - RUN written to 0 during the preload
     - The preload finishes, BUSY falls afterwards and ACTIVE stays 0, unless RUN is 1 again when
       the preload ends, in which case ACTIVE is set then.
   * - RUN written to 1 while the engine drains
     - The core waits until every admitted state has finished its rounds, preloads the constants
       again and sets ACTIVE, and admission resumes. Nothing in flight is lost. Nodes that wait
       for the node port do not delay the preload.
   * - RUN falls after an admission has been decided
     - The admission is cancelled if ACTIVE is 0 in the cycle in which the state would be loaded.
       Its leaf pair stays in the leaf buffer, and no state slot is taken.
   * - ``rst_n`` and the acknowledge of a core access in one cycle
     - The response is SLVERR. The access may have taken effect.
   * - ERROR clear and a new error of the same kind in one cycle
     - The flag stays set.
   * - read of ROOTS, NODES or STATUS while a node is taken or the state changes
     - The value read is that of the ``clk`` cycle that ends at the edge that accepts the read.
   * - ``m_node_tready`` low and the admission of new work
     - Admission continues while a state slot is free and stops when all 32 are occupied.
       The leaf stream is then held off. No node is lost or reordered.
   * - nodes of two subtrees on ``m_node``
     - The order between subtrees is free. Within one subtree, each node follows its children and
       the root is last.
   * - leaf framing and ``rst_n``
     - Beats taken up to and including the edge that first samples ``rst_n`` low are dropped with
       the work in flight. After the reset the next beat taken is leaf 0 of subtree 0 (tag 0). A
       source that continues its interrupted subtree ends it with an early TLAST, which aborts one
       subtree, sets ERROR.TLAST_EARLY and realigns the count.
   * - ``rst_n`` and a node transfer
     - A node taken at or before the edge that first samples ``rst_n`` low counts as sent. A node
       still offered is withdrawn and never sent.
   * - ``rst_n`` and an AXI4-Lite transaction
     - Register accesses complete normally. Accesses that need the core follow the Responses
       table.
   * - ``s_axil_aresetn`` and an AXI4-Lite transaction
     - The transaction is abandoned without a response. The register file drops its core request
       at its first edge in reset, and a core access that has started completes. A CONST or ERROR
       write in progress may or may not take effect. RUN is 0 after the reset.
   * - ``s_axil_aresetn`` and the streams
     - RUN falls, so admission ends and the leaf stream is held off. The nodes in flight are sent.
   * - ``rst_n`` and ``s_axil_aresetn`` together
     - Both domains clear, and either may be released first. The core stays idle until RUN is
       written.

Resets at the ports
-------------------

``core_reset_q`` is 1 in every ``clk`` cycle after an edge that samples ``rst_n`` low, and
``lite_reset_q`` in every ``clk_lite`` cycle after an edge that samples ``s_axil_aresetn`` low. Both
resets are at least 4 ``clk`` cycles long (two ``clk_lite`` edges for ``s_axil_aresetn``) in every
release, since neither length depends on the slot.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - output
     - during ``rst_n``
     - during ``s_axil_aresetn``
   * - ``s_leaf_tready``
     - 0 while ``core_reset_q`` is 1
     - 0 within three ``clk`` cycles after RUN falls
   * - ``m_node_tvalid``
     - 0 while ``core_reset_q`` is 1
     - unaffected, admitted work drains
   * - ``m_node_tlast``
     - 0 by the end of the reset
     - unaffected
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - unaffected
     - 0 while ``lite_reset_q`` is 1
   * - ``s_axil_bvalid``, ``s_axil_rvalid``
     - unaffected
     - 0 while ``lite_reset_q`` is 1, and until a new transaction is answered
   * - ``scan_out``
     - 0 in the RTL
     - 0 in the RTL

Every control output (all outputs but ``m_node_tdata``, ``m_node_tuser`` and ``s_axil_rdata``) is
0 or 1, never unknown, from the end of a minimum-length reset of its domain, from any start state.
After ``rst_n`` is released, ``s_leaf_tready`` stays low until ACTIVE, which takes the preload if
RUN is 1. A transaction offered in the first ``clk_lite`` cycle after either reset ends completes
normally, with the outcome that the tables above give for that moment. ``s_axil_aresetn`` resets the
master's side of the interface too, as AXI4 requires.

clk_lite_phase
--------------

The divider register ``lite_divider_q`` samples ``clk_lite_phase`` on every rising edge of ``clk``,
and ``clk_lite`` is its output. ``clk_lite`` therefore rises on the ``clk`` edge that samples
``clk_lite_phase`` at 1 and falls on the next edge. ``clk_lite_phase`` is the next state of the
divider that clocks the top's AXI4-Lite master, 1 in the ``clk`` cycle before the master's clock
rises, not the divider's output. The block's ``clk_lite`` and the master's clock then rise on the
same ``clk`` edge. The port must toggle on every ``clk`` cycle, with a known value from the first
``clk`` edge of the power-on reset, and must keep toggling through every reset. The divider has no
reset, so ``clk_lite`` never stops. In ``shift`` the block clocks its register file from ``clk`` and
the port has no effect.

Port timing
-----------

The external delays below count from the mean arrival of the clock at the block's registers, so the
insertion delay, which the top balances, is not charged to the ports. The minimum delays are zero.
The time left inside the block is the period less the external delay and the 27 ps setup
uncertainty. Inputs are driven by a ``BUFx2_ASAP7_75t_L``, and outputs drive 5 fF on the stream
ports and 10 fF on the others.

=================================== ============ ========== ============== ===========
ports                               clock        period     external delay inside
=================================== ============ ========== ============== ===========
``s_leaf_*``                        ``clk``      889 ps     355 ps         507 ps
``m_node_*``                        ``clk``      889 ps     400 ps         462 ps
``s_axil_*``                        ``clk_lite`` 1,778 ps   980 ps         771 ps
other ports in ``func``             ``clk``      889 ps     445 ps         417 ps
every port in ``shift``             ``clk``      10 ns      4 ns           5,973 ps
=================================== ============ ========== ============== ===========

Release 2.2 keeps the stream and AXI4-Lite external delays at 833 ps and 1,666 ps, because the
abutting blocks' delays do not shrink with the clock, so less is left inside the block.

=================================== ============ ========== ============== ===========
ports, release 2.2                  clock        period     external delay inside
=================================== ============ ========== ============== ===========
``s_leaf_*``                        ``clk``      833 ps     355 ps         451 ps
``m_node_*``                        ``clk``      833 ps     400 ps         406 ps
``s_axil_*``                        ``clk_lite`` 1,666 ps   980 ps         659 ps
other ports in ``func``             ``clk``      833 ps     417 ps         389 ps
every port in ``shift``             ``clk``      10 ns      4 ns           5,973 ps
=================================== ============ ========== ============== ===========

The leaf stream has the smallest external delay because the leaf-hash block abuts the west
edge. In ``func``,
``scan_en`` and ``test_mode`` are held at 0 by case analysis. In ``shift`` only ``test_mode`` is
held, at 1, and ``scan_en`` is timed as a port.
