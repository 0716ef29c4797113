Seosan-MTB specification
========================

Seosan-MTB builds Merkle trees over trace columns. A slice takes 256 leaf digests as one
subtree, pairs them, compresses every pair with a Griffin permutation over the integers modulo
p = 2^31 - 1, and streams each of the 255 nodes to memory. The chip carries sixteen slices beside
its NTT engines. The block ``seosan_mtb`` is hardened flat in ASAP7 at 1.125 GHz with seven SRAM
macros. It was planned at about 50,000 standard cells. Release 2.3 is release 2.2 with spare cells
in its base layers for later changes of metal and vias only, laid out from release 2.2's netlist.
Release 2.2 is release 2.1 closed at 1.2 GHz (833 ps) for the chip's fast bin, and synthesizes to
57,425 cells (run r29). Release 2.1 is
release 2.0 with its power recovered by fine-grained clock gates, and synthesizes to 58,565 cells
(run r22). Release 2.0 runs
three power units and synthesizes to 62,825 cells, seven of them macros (run r18). Releases 1.0 and
1.1 run two and synthesize to about 57,000.

Design
------

Leaf digests arrive on a 256-bit AXI4-Stream port on the west edge. The tree walker pairs them,
and the loader builds a 16-word initial state from each pair, or from two nodes read back from the
level buffers. Each state then runs ten rounds. Per round, a power unit thread computes the
inverse power of word 0 and the fifth power of word 1, the quadratic lane computes words 2 to 15
one per cycle, and the mixing layer applies the matrix and the round constant to all sixteen words
at once. States wait between rounds in two state banks. After the last round the mixing layer forms
the eight-word digest, which is written to a level buffer and sent as a node on the 256-bit
AXI4-Stream port on the east edge. An AXI4-Lite register file on a divided clock starts and stops
the engine and loads the constants.

=================== ====================================================================
module              function
=================== ====================================================================
``mtb_mod_mul``     31 x 31 bit modular multiplier, three pipeline stages, one per power unit
                    and three in the lane
``mtb_power_unit``  one multiplier shared by four threads, chain sequencer, results
``mtb_quad_lane``   L_i and three multipliers, one state word per cycle
``mtb_mix_layer``   matrix M, round-constant add and digest adds, two stages
``mtb_state_store`` slot cadence, channel ring, state slots and their count, state bank access,
                    node reads
``mtb_loader``      initial states from leaf pairs or level-buffer reads, half-sums
``mtb_tree_walker`` leaf pairing, framing, level scheduling, node tags, level-buffer addresses
``mtb_const_store`` engine start, constants memory access, staging register, constant
                    registers, error flags, ROOTS and NODES
``mtb_leaf_in``     leaf stream register and two-entry skid buffer
``mtb_node_out``    node stream register and two-entry skid buffer
``mtb_axil_regs``   AXI4-Lite register file in ``clk_lite``
``mtb_clock_reset`` ``clk_lite`` divider, test clock mux, reset registers
=================== ====================================================================

SRAMs, clock gates and the clock mux sit behind the wrappers ``mtb_sram_256x128``,
``mtb_sram_64x256``, ``mtb_sram_256x32``, ``mtb_clock_gate`` and ``mtb_clock_mux``. The ports,
stream protocols and registers are given in *Seosan-MTB interface*.

Releases
--------

Eight releases are built from one source tree. They have the same ports, function and floorplan
structure, and differ in the number of power units, in the register SLOTS, in their clock gates, in
their clock, in spare cells and in the width of the walker's count of compressions in flight.

======= ========================== ===== ===================== ==================================
release level                      power register map          built from
                                   units
======= ========================== ===== ===================== ==================================
2.5     ``seosan_mtb_eco3``        3     2.4's                 ECO 3 on release 2.4's routed
                                                               database, in metal and vias
2.4     ``seosan_mtb_eco2``        3     2.3's, PEAK in SLOTS  ECO 2 on release 2.3's routed
                                                               database, in metal and vias
2.3     ``seosan_mtb_spares``      3     1.1's, SLOTS at 0x018 release 2.2's tree and netlist,
                                                               with spare cells added in the
                                                               layout
2.2     ``seosan_mtb_fast``        3     1.1's, SLOTS at 0x018 release 2.1's tree and then
                                                               ``fast/critical_paths.patch``
2.1     ``seosan_mtb_low_power``   3     1.1's, SLOTS at 0x018 release 2.0's tree and then
                                                               ``low_power/clock_gates.patch``
2.0     ``seosan_mtb_three_units`` 3     1.1's, SLOTS at 0x018 ``rtl/`` with ``eco/slots.patch``
                                                               and then
                                                               ``three_units/power_units.patch``
1.1     ``seosan_mtb_eco1``        2     SLOTS at 0x018        ECO 1 on release 1.0's routed
                                                               database
1.0     ``seosan_mtb``             2     without SLOTS         ``rtl/``
======= ========================== ===== ===================== ==================================

The RTL in ``rtl/`` is release 1.0 and stays byte-identical, because release 1.0 and its ECO are
rebuilt from it. Release 2.0 is release 1.1 with the default of ``POWER_UNITS`` raised from 2 to 3.
Make applies the two patches, in the order given, to a copy of the tree under
``build/seosan_mtb_three_units/tree`` (``make three-units-tree``), and every step that builds or
checks release 2.0 reads that copy. Its testbench is release 1.1's, run with ``+power_units=3``.

Release 2.1 has release 2.0's ports, stream protocols, register map and throughput. Make applies
``low_power/clock_gates.patch`` after release 2.0's two patches, to a copy under
``build/seosan_mtb_low_power/tree`` (``make low-power-tree``), and every step that builds or checks
release 2.1 reads that copy. The patch adds 127 clock gates: one on the clock of each SRAM, and one
on each thread word of the power units, each capture and state word of the lane, and each staging
and first word of the constants store. Each gate on a register word replaces the word's hold
multiplexer. Release 2.1 runs the same testbench as release 2.0, and its outline is derived again
from its own netlist.

Release 2.2 is release 2.1 at 833 ps on ``clk`` and 1,666 ps on ``clk_lite``, with the same
function, throughput in cycles, ports, pin sides, layers and order, and macro arrangement. Make
applies ``fast/critical_paths.patch`` after release 2.1's three patches, to a copy under
``build/seosan_mtb_fast/tree`` (``make fast-tree``), and every step that builds or checks release
2.2 reads that copy. The timing of release 2.1's routed layout at 833 ps (run r28) chose the patch's
two measures, and neither changes a latency:

* The tree walker's commit, which selects the load state into the mixing layer's first stage,
  drove all 496 bits of the load multiplexer from one register, and its paths failed by up to
  18.2 ps. The walker now keeps 16 copies (``select_q``), one for each word column, and the
  mixing layer takes a 16-bit ``load_select`` beside ``load_valid``.
* The mixing layer's constant mask, which zeroes the round constant in the last round and for
  loads, drove all 496 constant bits from one register, and its paths failed by up to 18.4 ps. It
  is now 16 copies, one for each word.

The other failing classes of r28 missed by 23.4 ps or less and were left to synthesis and the
repairs at 833 ps. The third mixing stage, the fourth lane stage, the rebalanced power-unit
multiplier and the registered half-sum read were not needed, so the slot schedule, the state-bank
access table and the constants memory's read phase are release 2.1's. The patch adds 31 registers
(10,416 in all). Release 2.2 runs the same testbench as release 2.1 at its own period
(``+period_ns=0.833`` in the sign-off's workload), and its outline is derived again from its own
netlist.

Release 2.3 is release 2.2 with spare cells in its base layers (see Spare cells). Its build folder
reads release 2.2's patched tree, description and synthesis through links (``make spares-tree``),
so its RTL and netlist are release 2.2's, and the flow places and routes that netlist again with
the spare clusters added. It runs release 2.2's testbench and workload, and keeps release 2.2's
outline.

Release 2.4 is release 2.3 with the field PEAK in SLOTS (see Slot release), made by ECO 2 on
release 2.3's routed database. The change reconnects spare cells of release 2.3 and reroutes the
nets that it touches, so every cell, the clock tree, the outline, the pins and the power grid stay
where release 2.3 has them. Make applies ``eco/peak.patch`` after release 2.2's four patches, to a
copy under ``build/seosan_mtb_eco2/tree`` (``make eco2-tree``). The patch changes the RTL, the
testbench and its description, and every step that builds or checks release 2.4 reads that copy.

Release 2.5 is release 2.4 with a fifth bit in each subtree context's count of compressions in
flight (see Subtrees and levels), made by ECO 3 on release 2.4's routed database in the same way.
Make applies ``eco/inflight.patch`` after release 2.4's five patches, to a copy under
``build/seosan_mtb_eco3/tree`` (``make eco3-tree``). The patch changes the tree walker and the
testbench, whose ``framing`` run ends with three subtrees aborted while they hold every channel.

ID reads 0x4D544231 in every release, so software cannot tell release 2.1 or 2.0 from release 1.x
by its registers. The top knows which slice it carries. A SLOTS read with COUNT above 0 and PEAK at
0 comes from release 2.3 or earlier. Where the releases differ, this specification gives release
2.4, 2.3, 2.2 or 2.1 first, then release 2.0 and then release 1.x. Where release 2.1 is not named,
it is as release 2.0, where release 2.2 is not named, it is as release 2.1, where release 2.3 is
not named, it is as release 2.2, where release 2.4 is not named, it is as release 2.3, and where
release 2.5 is not named, it is as release 2.4.

Throughput
----------

A state spends one slot of lane time per round. The slot is set by the power units. Each
state-round needs a chain of 40 products, which one power thread issues within 168 cycles
(``POWER_CHAIN_CYCLES``), and the 4 x ``POWER_UNITS`` threads start one chain per slot, so a slot
lasts 168 / (4 x ``POWER_UNITS``) cycles (``SLOT_CYCLES``). The lane needs 14 cycles of each slot,
which is the whole slot with three units. A compression takes ten rounds of 15 slots in its
channel, and the 15 channels together finish one compression every 10 slots.

Releases 2.1 and 2.0 set ``POWER_UNITS`` to 3 and release 1.x to 2. The first full synthesis at
the slow corner gave 64,320 cells with three power units and 58,146 with two, against about 50,000
planned (run r01). Two units came nearer, so release 1.x was built with two. Release 2.0 builds the
planned three units on release 1.1 for 1.5 times the throughput at the same clock. Its first
synthesis gave 62,825 cells and 10,385 registers (run r18). Release 2.1 keeps the same schedule.
Its first synthesis gave 58,565 cells, 4,260 fewer than release 2.0's, and the same 10,385
registers (run r22).

==================================== ================ ================ ============= =============
figure                               release 2.2      release 2.1      release 2.0   release 1.x
==================================== ================ ================ ============= =============
power units                          3                3                3             2
slot (one state-round)               14 cycles        14 cycles        14 cycles     21 cycles
lane cycles per slot                 14 of 14         14 of 14         14 of 14      14 of 21
power threads                        12               12               12            8
compression                          140 cycles       140 cycles       140 cycles    210 cycles
subtree root (255 compressions)      35,700 cycles    35,700 cycles    35,700 cycles 53,550 cycles
sign-off goal, compression           140 cycles       140 cycles       140 cycles    210 cycles
sign-off goal, root                  36,000 cycles    36,000 cycles    36,000 cycles 53,550 cycles
cells at the level's first synthesis 57,425 (r29)     58,565 (r22)     62,825 (r18)  58,146 (r01)
==================================== ================ ================ ============= =============

The workload run streams at least six subtrees and reports the mean interval between consecutive
roots over at least four intervals after the second root (``FIGURE root_cycles N``) and that mean
divided by 255 (``FIGURE compression_cycles N``). The root interval is exactly 2,550 slots, so a
single idle lane slot in steady state lengthens it. Release 1.x measures exactly 53,550 and 210
(runs r14 and r16). Release 2.0 measures exactly 35,700 and 140 (run r19), the figures that the
slot-level model gives for three units with no idle slot, and release 2.1 measures the same (run
r26), as do release 2.2 (run r30) and release 2.3 (run r35). The goals bound these means, as in
release 1.x. In releases 2.1 and 2.0 the compression goal is the tighter one, because
255 x 140 = 35,700 lies below the root goal of 36,000.

In time, releases 2.3 and 2.2 finish a compression every 116.6 ns and a root every 29.74 us at
833 ps, against 124.5 ns and 31.74 us for releases 2.1 and 2.0 at 889 ps.

Arithmetic
----------

Field
~~~~~

Every field element is canonical (0 <= v < p) and 31 bits wide. On the ports and in the 32-bit
lanes of the memories a word carries it with bit 31 at zero. Multiplying by 2^k is a 31-bit left
rotation by k. The negation of v is the 31-bit complement of v, and an all-ones result equals p,
so every adder folds it to zero at its output. A 32-bit sum s of two canonical values reduces to
s[30:0] + s[31], from which p is subtracted if the result equals p.

Linear layer
~~~~~~~~~~~~

The matrix M is circ(2·M4, M4, M4, M4). Its diagonal 4 x 4 blocks are 2·M4 and the other blocks
are M4, with M4 as follows.

=== === === ===
 5   7   1   3
 4   6   1   1
 1   3   5   7
 1   1   4   6
=== === === ===

With the state split into blocks x_0 to x_3 of four words and s = x_0 + x_1 + x_2 + x_3 taken word
by word, output block k is M4 (x_k + s). The mixing layer computes M in this form in
multi-operand modular adders.

Rounds
~~~~~~

The permutation P applies M to its input and then ten rounds, r = 0 to 9. Round r computes

* y_0 = x_0^e with e = 1,717,986,917 (0x66666665, the inverse of 5 modulo p - 1),
* y_1 = x_1^5,
* y_i = x_i · (L_i^2 + α_i·L_i + β_i) for i = 2 to 15, with L_i = (i - 1)·y_0 + y_1 + x_(i-1),

and then x = M y + c_r. In L_2 the term x_1 is replaced by zero. The last round (r = 9) adds no
constant, so there are nine round constants c_0 to c_8. The coefficients α_i = (i - 1)·α and
β_i = (i - 1)^2·β come from the two constants α and β. The lane forms them with running sums and
reads no per-word constant. Because α^2 - 4β is a non-residue, so is every α_i^2 - 4β_i, and the
factor of x_i is never zero.

Power chains
~~~~~~~~~~~~

Each state-round needs 40 products on a power unit, 37 for the inverse power and 3 for the fifth
power. Every step uses the product of the step before it, so one thread issues at most one product
per 4-cycle loop of its unit.

======= ================================== =========================
step    product                            result
======= ================================== =========================
1       x · x                              x^2
2       x^2 · x                            x^3
3       x^3 · x^2                          x^5 (kept)
4       x^3 · x^3                          x^6
5       x^6 · x^6                          x^12 (kept)
6 - 9   four squarings                     x^192
10      x^192 · x^12                       x^0xCC (kept)
11 - 18 eight squarings                    x^0xCC00
19      x^0xCC00 · x^0xCC                  x^0xCCCC
20 - 27 eight squarings                    x^0xCCCC00
28      x^0xCCCC00 · x^0xCC                x^0xCCCCCC
29 - 32 four squarings                     x^0xCCCCCC0
33      x^0xCCCCCC0 · x^12                 x^0xCCCCCCC
34 - 36 three squarings                    x^0x66666660
37      x^0x66666660 · x^5                 x^0x66666665 = x^e
======= ================================== =========================

There are 30 squarings and 7 multiplies. The fifth power follows the table below.

==== ============== ======
step product        result
==== ============== ======
1    x · x          x^2
2    x^2 · x^2      x^4
3    x^4 · x        x^5
==== ============== ======

A thread runs the fifth power first and the inverse power after it, 40 steps in all. It keeps five
words: its accumulator, x_1 (later x_1^5), x_0 (later x_0^5), x_0^2 (later x_0^12) and x_0^0xCC.

Compression and digest
----------------------

A compression takes a left child a (eight words) and a right child b (eight words) as the state
x = a || b, with a in words 0 to 7. Digest word j, for j = 0 to 7, is

  P(x)_j + x_j + P(x)_(j+8) + x_(j+8).

When a state starts, the loader stores the half-sums h_j = x_j + x_(j+8), so the input is not kept.
After round 9 the mixing layer forms P(x)_j + P(x)_(j+8) + h_j. Results are bit-exact against the
Python model in ``model/``.

Constants
---------

The constants are α, β and the round constants c_0 to c_8 of sixteen words each. They are produced
by ``model/constants.py``. Its generator reads 32-bit little-endian words from the SHAKE-128 output
for the seed string ``Seosan-MTB Griffin p=2^31-1 t=16 d=5 rounds=10``, clears bit 31 of each word
and rejects words equal to p. α and β are drawn first, as a pair, and the pair is drawn again
until both are non-zero and α^2 - 4β is a quadratic non-residue modulo p, which is checked by
Euler's criterion ((α^2 - 4β)^((p-1)/2) = p - 1). The round constants follow, c_0 word 0 first.
For the seed above one pair was rejected and no word was.

======================= ========================== ============
constant                decimal                    hexadecimal
======================= ========================== ============
α                       1,187,465,223              0x46C74807
β                       365,111,959                0x15C32A97
α^2 - 4β mod p          859,599,582 (non-residue)  0x333C72DE
======================= ========================== ============

The round constants are listed in hexadecimal, eight words to a row, with the column giving
the offset from the row's first word.

===== ======== ======== ======== ======== ======== ======== ======== ======== ========
c_r   words    +0       +1       +2       +3       +4       +5       +6       +7
===== ======== ======== ======== ======== ======== ======== ======== ======== ========
c_0   0 to 7   1BE28604 7DFA7136 018CE111 7BA341F3 237EF7C0 7EE5FCA5 703AAA69 3215ECCD
c_0   8 to 15  26637A0C 6A335884 4D4F71F9 6CDA8AAF 2828E6AD 408BD59E 39DB438C 3EE5E22C
c_1   0 to 7   1647038A 2A3D4A95 0C882376 5E839BDB 6FEFACF5 7059A355 31CF134B 6A095024
c_1   8 to 15  60069FFD 1986E4BD 06690285 4FFEF769 0CD735CE 609F18BC 3DD6D8FA 6B9BCB1B
c_2   0 to 7   7EC0579A 73553321 6A61001D 06F3E132 51113AAD 25DF6CE2 1089DCC3 608287AC
c_2   8 to 15  024F6DFC 22EC6425 675590A6 1B338C32 6F03DFF1 0F9D582D 69480CED 289F1841
c_3   0 to 7   4B6AA90E 0C3976C2 22F05EBC 16E197A0 4077552A 4490AC48 2BF9047C 4584CCE5
c_3   8 to 15  2EF46920 49F689BF 37291300 4002A034 7F2728A5 1B8B1671 2D7B392A 4E225949
c_4   0 to 7   36A01E76 16C3D243 5965B84B 4DFDF847 1BF10400 50653C56 3187987C 282584C0
c_4   8 to 15  52505FAC 52B8296B 331B4CED 1CDBECB8 33D01D95 4E20EFB1 56F73186 5B4E10FE
c_5   0 to 7   6E0F26EE 37B9F065 572554DD 39B1E985 1C6CB624 3234152D 65C2DF3F 54D9B6DC
c_5   8 to 15  5AEB1961 7713DAE7 098AC95E 19FC23C1 77BCBB2A 5500C208 302D9E95 2C009A78
c_6   0 to 7   10094290 2FBDD0DD 4377F791 4296727C 3B1D3411 22967686 2FE4A862 5F4FFC34
c_6   8 to 15  41F3B040 3F4A14FB 3EFC9573 60405240 354CA9B3 1EAB3374 68A00D81 16724170
c_7   0 to 7   71A24E59 67F70797 42E3E784 1B27FB56 7B08CA0C 672E3C49 04BE3165 7F8F35A0
c_7   8 to 15  5A090DA1 0956CAB9 1B40D32B 5525B9B0 21251356 71280AFB 13691280 6E0A2DE7
c_8   0 to 7   535B7B9B 28503C36 4ECA1A61 42095902 3F0AD861 69BADA80 3C7DE7FC 2F2B4A05
c_8   8 to 15  30707B3A 0E238DB7 56BE12F1 64ADD4B3 335E23CC 620F1423 363E8D63 28B52F03
===== ======== ======== ======== ======== ======== ======== ======== ======== ========

The constants are loaded over AXI4-Lite at boot, in the layout given under Memories. The
generator also writes the 256-word memory image ``tests/cases/constants.hex``.

Tree walker
-----------

Subtrees and levels
~~~~~~~~~~~~~~~~~~~

Subtrees are numbered 0, 1, 2 and so on from the end of the last core reset. Level 1 node k of a
subtree compresses leaves 2k and 2k + 1, which are the next two beats of the leaf stream. A level l
node k, for l = 2 to 8, compresses level l - 1 nodes 2k and 2k + 1 once both are finished. Level l
has 256 / 2^l nodes, and the single level 8 node is the root.

Two subtrees are in progress at a time. While one is in its upper levels, whose chains of
dependent compressions are too short to fill the pipeline, the lower levels of the next one keep
the lane busy. Subtree n uses level-buffer half n mod 2. It may accept leaves only when subtree
n - 1 has received all its leaves or was aborted, and subtree n - 2 has freed its half. A half is
freed when its subtree's root has finished, or when an aborted subtree has nothing left in flight.
Until then ``s_leaf_tready`` stays low, apart from up to two beats of subtree n that the leaf buffer
takes behind the last beat of subtree n - 1.

The walker counts each subtree's compressions in flight, from the commit of an admission to the
finish of its node. One subtree can hold all 15 channels, and an admission into a channel whose
state finishes in that slot commits at V + 1, two cycles before the finishing state leaves the count
at V + 3, so the count reaches 16 and has five bits. Releases 1.0 to 2.4 count in four bits, which
read 0 at 16, so a subtree aborted in those two cycles frees its half too early (*Seosan-MTB
releases*, section Release 2.5). The abort can come from the commit at V + 1 (an early TLAST
closing pair 15 or later, or pair 127 without TLAST) or from a TLAST on an even leaf that the walker
checks at V + 2.

Leaf framing
~~~~~~~~~~~~

The walker counts the leaves of the current subtree (c = 0 to 255). Leaf 255 must carry TLAST and
no other leaf may. A leaf at an even count is taken into the loader's staging register as soon as
it reaches the head of the leaf buffer, and its TLAST is checked then. A leaf at an odd count stays at the head of the
leaf buffer until its pair is committed (cycle V + 1 of the admission, see Slot timing), and its
TLAST is checked at that commit. A leaf stream that has lost its alignment, for instance after a
core reset in the middle of a subtree, is realigned by these rules within one aborted subtree.

================================= =====================================================
case                              action
================================= =====================================================
c = 255 with TLAST                normal end of the subtree's leaves, pair 127 is
                                  compressed
TLAST with an odd c below 255     the pair that this leaf closes is compressed, the
                                  subtree is aborted, ERROR.TLAST_EARLY is set, and the
                                  next beat starts a new subtree
TLAST with an even c              the leaf is taken and dropped, the subtree is aborted,
                                  ERROR.TLAST_EARLY is set, and the next beat starts a
                                  new subtree
c = 255 without TLAST             pair 127 is compressed, the subtree is aborted,
                                  ERROR.TLAST_MISSING is set, beats are taken and dropped
                                  up to and including the next beat with TLAST, and the
                                  beat after it starts a new subtree
================================= =====================================================

Every complete leaf pair of an aborted subtree is compressed, including the pair that the TLAST
beat closes and pair 127 when TLAST is missing, and the level 1 nodes of these pairs are sent. A
lone leaf left by an early TLAST is dropped. A node of level 2 or above is sent only if its
admission was committed before the walker checked the beat that caused the abort. An admission of
the aborted subtree that was decided but not yet committed is cancelled. The subtree sends no root,
and its level-buffer half is freed once its last admitted compression has finished. The reference
model (``model/tree.py``) applies the same rules and gives the higher nodes of an aborted subtree as
possible, not required.

Node tags and order
~~~~~~~~~~~~~~~~~~~

Each node carries the tag of its subtree (subtree number modulo 16, aborted subtrees included), its
level and its index within the level. The nodes of the two subtrees in progress interleave on the
node stream, and TLAST marks a root only. Nodes leave in the order in which their compressions
finish, which is the order of admission, so every node follows its two children and the root is
the subtree's last node.

Pipeline and scheduler
----------------------

Slots and channels
~~~~~~~~~~~~~~~~~~

The core runs a fixed cadence of slots of ``SLOT_CYCLES`` cycles, 14 in release 2.0 and 21 in
release 1.x. There are 15 channels (``ROUND_SLOTS``). The slot counter n counts slots from the end
of the last core reset, and channel c = n mod 15 owns the lane in slot n. A channel holds at most
one state, and each of its rounds takes exactly 15 slots (210 cycles in release 2.0, 315 in release
1.x). A compression therefore occupies its channel for 150 slots (2,100 cycles, or 3,150), and the
fifteen channels together finish one compression every 10 slots.
States live in 32 state slots s of the state banks, which is more than the 15 channels need, so
finished nodes can wait there.

Slot timing
~~~~~~~~~~~

For the channel that owns the lane in slot n, with its state in state slot s, Ls is the first cycle
of slot n and V = Ls + ``LANE_STATE_DELAY``. ``LANE_STATE_DELAY`` is a localparam in ``mtb_pkg``
(21), which the lane meets exactly. The state store derives every offset below from it and from
``SLOT_CYCLES``, and its elaboration stops with an error for a delay at which this schedule does
not fit into the slot.

============= =====================================================================================
cycle         action
============= =====================================================================================
Ls - 1        both state banks read at address s
Ls            lane start with the sixteen words read and with y_0 and y_1 from the power thread
              that ran this state's round
V - 3         admission decided, if the state is in its last round or the channel is empty
V - 2, V - 1  first and second child of an admitted node read from the level buffers
V             lane ``state_valid`` with y_0 to y_15, mixing stage 1, loader filled with the
              leaf pair or the second child
V + 1         mixing stage 2 with the round constant, admission committed and the initial M of
              the new state started, half-sums and TUSER read in the last round
V + 2         mixing output x written to both banks at s unless in the last round, half-sums at
              the mixing layer in the last round
V + 3         power start with x_0 and x_1 of the continuing or the new state, digest written to
              bank 0 and to the level buffer in the last round
V + 4, V + 5  initial state of the new state written to both banks at its slot s', then its
              half-sums and TUSER at 32 + s'
V + 7         oldest unsent node read from both banks, if the node port has room (V + 6 in release
              1.x)
============= =====================================================================================

The mixing layer takes at most two inputs per slot (the round mix and the initial M of an admitted
state), so neither the initial M nor the digest costs a slot.

Memory access schedule
~~~~~~~~~~~~~~~~~~~~~~

The table gives every access by its cycle and by its phase, the cycle within a slot (0 to 13 in
release 2.0, 0 to 20 in release 1.x). In release 2.0 an access at V - 2 or later falls in slot
n + 1. In release 1.x an access at V + 1 or later does. Each access is a single cycle, and no two
accesses to one memory share a phase.

.. list-table::
   :header-rows: 1
   :widths: 13 12 11 15 27 22

   * - cycle
     - phase, release 2.0
     - phase, release 1.x
     - memory
     - access
     - condition
   * - Ls - 1
     - 13 of slot n - 1
     - 20 of slot n - 1
     - both state banks
     - read at s, the state for the lane
     - the channel holds a state
   * - Ls + 7 to Ls + 20 (Ls to Ls + 13 in 1.x)
     - 7 to 13, then 0 to 6
     - 0 to 13
     - constants memory
     - read of c_r words 2 to 15 (address 16r + w) into the staging register, for use at V + 1
     - the state is not in its last round
   * - V - 2
     - 5
     - 19
     - level-buffer pair of level l - 1
     - read of the first child at (n' mod 2) x 128 + 2k
     - a level l node k of subtree n' is admitted, l = 2 to 8
   * - V - 1
     - 6
     - 20
     - the same pair
     - read of the second child at (n' mod 2) x 128 + 2k + 1
     - the same
   * - V + 1
     - 8
     - 1
     - both state banks
     - read at 32 + s, half-sums from bank 0 and TUSER from bank 1
     - last round
   * - V + 2
     - 9
     - 2
     - both state banks
     - write of x at s
     - not the last round
   * - V + 3
     - 10
     - 3
     - state bank 0
     - write of the digest at 32 + s
     - last round
   * - V + 3
     - 10
     - 3
     - level-buffer pair of level l
     - write of the digest at (n' mod 2) x 128 + k
     - last round of a level l node, l = 1 to 7
   * - V + 4
     - 11
     - 4
     - both state banks
     - write of the new state's initial state at s'
     - an item is admitted
   * - V + 5
     - 12
     - 5
     - both state banks
     - write at 32 + s', half-sums to bank 0 and the node's TUSER to bank 1
     - an item is admitted
   * - V + 7 (V + 6 in 1.x)
     - 0 of slot n + 2
     - 6
     - both state banks
     - read at 32 + r of the digest (bank 0) and TUSER (bank 1) of the oldest finished node not yet
       read
     - such a node waits and the node port has room

Per slot, bank 0 sees at most six accesses and bank 1 five. The level buffers see at most two reads
and one write, and the constants memory 14 reads. In release 2.0 these take every phase of the
constants memory, and in release 1.x they leave phases 14 to 20 free. The register
file reaches the constants memory only in a cycle that the engine leaves free, and only while RUN,
BUSY and CORE_RESET are 0. At engine start the preload makes 20 reads of its own while no state is
in flight.

The node's TUSER lives in bits 15 to 0 of bank 1 at 32 + s. It is written with the half-sums when
the state is admitted, read at V + 1 of the last round to count the finished node in its subtree and
level, and read again with the digest to form ``m_node_tuser`` and ``m_node_tlast``. One node is
read per slot at most. The state store places it at V + 6, or one cycle later where a lane read
falls at V + 6, as it does in release 2.0. The node's beat reaches the node stream register one
cycle after its read data, and ``m_node_tvalid`` rises at V + 9 at the earliest in release 2.0 and
at V + 8 in release 1.x.

Power threads
~~~~~~~~~~~~~

Each power unit interleaves four threads on the four cycles of its product-to-use loop (product
three cycles after its operands, used in the fourth). A power start in slot m goes to thread k = m
mod (4 x ``POWER_UNITS``), which is thread k / ``POWER_UNITS`` (integer division) of unit k mod
``POWER_UNITS``. Release 2.0 has 12 threads, so a start in slot m goes to thread (m mod 12) / 3 of
unit m mod 3. Release 1.x has 8, and a start goes to thread (m mod 8) / 2 of unit m mod 2. The power
start of the state whose lane slot is n falls at V + 3, in slot n + 1. A thread is thus restarted
every 168 cycles (``POWER_CHAIN_CYCLES``). Its 40 products take at most 163 cycles, within the 42
issues that 168 cycles allow, and its results hold until its next chain completes. The state's next
lane start, which reads the results, comes 186 cycles after its power start in release 2.0 and 291
cycles after it in release 1.x. By then the chain has completed, and the thread's next chain,
started 168 cycles after this one, cannot complete before 328 cycles.

Admission and priority
~~~~~~~~~~~~~~~~~~~~~~

In each slot one channel reaches the end of its round. If its state is in its last round, or the
channel is empty, the scheduler decides at V - 3 whether to admit one ready work item into it,
provided the engine is active and a state slot is free. Ready items are taken in this order:

#. items of the older unfinished subtree, by level (lowest first) and then by index,
#. items of the newer subtree, its nodes and leaf pairs, by level and then by index.

The admission is committed at V + 1 only if ACTIVE is still 1 in cycle V and the item's subtree has
not been aborted meanwhile. Otherwise it is cancelled, no state slot is taken, and the leaves of a
leaf pair stay where they wait. With this order the slot-level model in ``model/`` shows no idle
slot in steady state, for three and for two units, and the RTL implements the same order. A parent
can be admitted in the slot after the one in which its second child finished its last round. The
slot-level model admits it one slot later, because it compares a node's readiness with the start
of a slot, so its figures for the order of nodes on the node stream differ from the design's. Any
idle slot in steady state is a fault.

Slot release
~~~~~~~~~~~~

State slots are taken in circular order and released in the same order. Every state finishes exactly
``ROUND_SLOTS`` x 10 = 150 slots after its admission, so states finish, and their nodes leave, in
the order of admission. A state slot is released one cycle after its node has been taken on
``m_node``. The level-buffer write of a finished node does not wait for the node port. While
``m_node_tready`` is low, finished nodes wait in their slots (bank 0, address 32 + s) and the lane
stays busy until 17 nodes wait. Admission then stops until a slot is released, and the lane
empties as the states in flight finish. No node is lost, however long the stall.

The number of occupied slots is the allocation pointer minus the release pointer, six bits wide,
so it reads 0 to 32. The register file reads it as SLOTS and forces it to 0 while the core is in
reset, since the pointers clear one cycle after ``core_reset_q`` rises. At most one state is
admitted per slot, so SLOTS rises by at most one in each slot, 14 cycles in release 2.0 and 21 in
release 1.x. Releases 2.0 and 1.1 have SLOTS. Release 1.0 has the same pointers but no register for
their difference.

Release 2.4 also keeps the greatest count since the last core reset, PEAK, in six registers on the
ungated ``clk`` (``peak_q`` in ``mtb_state_store``). Their next state is the greater of PEAK and the
count, or 0 while ``core_reset_q`` is 1, so they clear synchronously in the first cycle of a core
reset and need no reset pin. The register file reads this next state as SLOTS bits 13:8 beside the
count in bits 5:0, so a read includes the count of the cycle that it samples. PEAK is kept on
``clk`` because the count can fall in the cycle after it rises, and a register on ``clk_lite``
would miss that maximum. An AXI4-Lite reset does not touch it.

PEAK on the workload follows from the schedule. With the node port always ready, each of the 15
channels holds one state. In every slot the channel that finishes a compression admits the next
state, whose state slot is occupied from cycle V + 2, while the finished state's slot is released
only after its node is read at V + 7 and taken on ``m_node``. The count is therefore 16 for a few
cycles of every slot in steady state, and PEAK on the workload run is 16. A stall of the node port
raises it up to 32.

Start, stop and drain
~~~~~~~~~~~~~~~~~~~~~

When the core sees CONTROL.RUN rise, or RUN at 1 after a core reset, it preloads α, β and words 0
and 1 of c_0 to c_8 into registers (20 reads of the constants memory) and then sets ACTIVE. The
preload starts only when no state is in flight, because the round-constant reads of such states use
the same port. Finished nodes that wait for the node port do not delay it. With no state in flight,
ACTIVE is 1 from the 23rd ``clk`` edge after the ``clk_lite`` edge that takes the CONTROL write, or,
with RUN at 1, after the first edge that samples ``rst_n`` high. After a stop, or after
``s_axil_aresetn`` in mid-traffic, RUN written back to 1 waits for the states still in their rounds,
at most one compression (2,100 cycles in release 2.0, 3,150 in release 1.x). In the lite-reset bench
run of release 1.x with seeds 1 to 10, ACTIVE returned 23 to 2,227 cycles after RUN was written
back, depending on what was still in flight.

Work is admitted only while ACTIVE is 1. When RUN falls, ACTIVE falls, admission ends, and the
states already admitted drain to ``m_node``. ``s_leaf_tready`` follows ACTIVE one cycle later, so one
more leaf beat can be taken into the leaf buffer. BUSY is 1 while a state slot is occupied or the
preload runs, and falls when the last node has been taken. If RUN falls during the preload, the
preload finishes and ACTIVE stays 0, unless RUN is 1 again when the preload ends, in which case
ACTIVE is set then. Stopping aborts no subtree. The walker keeps its count and the level buffers
keep their nodes, so setting RUN again continues the same subtrees.

Memories
--------

=============== ===== ================================================== ==================
macro           count role                                               reads and writes
                                                                         per slot
=============== ===== ================================================== ==================
fakeram_256x128 4     level buffers ``u_level_buffer_low0``,             2 reads, 1 write
                      ``u_level_buffer_high0``, ``u_level_buffer_low1``, at most
                      ``u_level_buffer_high1``
fakeram7_64x256 2     state banks ``u_state_bank0`` (words 0 to 7) and   6 on bank 0 and 5
                      ``u_state_bank1`` (words 8 to 15)                  on bank 1 at most
fakeram7_256x32 1     constants memory ``u_const_memory``                14 reads, in 14
                                                                         cycles in 2.0 and
                                                                         21 in 1.x
=============== ===== ================================================== ==================

Read data appears in the cycle after a read and is registered by its user in that cycle. The kit's
models of fakeram_256x128 and fakeram7_256x32 OR each write into the old data, and fakeram7_64x256
has no model, so the simulation uses the project's own models of all three in ``sim/``, with a
plain write and read data that changes only on a read. The wrappers hold ``ce_in`` low while
``test_mode`` is 1, so scan never writes a macro. The SRAM timing views are typical-only, and every
timing figure that involves a macro is an estimate.

State banks
~~~~~~~~~~~

=========== ========================================== ======================
address     bank 0 (words 0 to 7)                      bank 1 (words 8 to 15)
=========== ========================================== ======================
s, 0 to 31  state of slot s                            state of slot s
32 + s      half-sums of slot s, then its digest       TUSER of slot s's node
                                                       in bits 15 to 0
=========== ========================================== ======================

Word w of a bank entry is in bits 32w + 31 to 32w, with bit 32w + 31 at zero.

Level buffers
~~~~~~~~~~~~~

Level l of subtree n is held in pair 0 (``low0`` and ``high0``) for odd l and in pair 1 for even l,
at address (n mod 2) x 128 + index. The low macro holds digest words 0 to 3 and the high macro words
4 to 7. Leaves are never stored, because a level 1 compression is loaded straight from the leaf
stream. A level l + 2 node overwrites a level l node of the same index. This is safe because a
node's children are read when the node is admitted, and the nodes of one level are admitted in
index order, so every level l node has been read before any level l + 2 node finishes.

Constants memory
~~~~~~~~~~~~~~~~

========== =========================================
address    content
========== =========================================
16r + w    c_r word w, r = 0 to 8, w = 0 to 15
144        α
145        β
146 to 255 unused, read and written freely
========== =========================================

While the engine runs, the constants memory is read in 14 cycles of every slot whose state is not in
its last round. In release 2.0 that is every cycle of its port, 14 reads in 14 cycles, and in
release 1.x 14 reads in 21 cycles. For each such state it loads words 2 to 15 of the state's round
constant into a 14-word staging register, as the memory access schedule gives. Words 0 and 1 of
every round constant, α and β are held in registers from the preload, ten pairs indexed by round,
with α and β at index 9. The four-bit round index selects among the ten pairs and gives zero above
index 9, which no round reaches. The mixing layer adds all sixteen words in one stage. AXI4-Lite
reaches this memory only while the engine is stopped, as the register map states.

Clocks
------

``clk`` is the core clock, 889 ps in ``func``. It enters on one pin at the centre of the north edge,
and every core register is on ``clk`` or a gated copy of it.

``clk_lite`` is the AXI4-Lite clock, ``clk`` divided by two (1,778 ps). The divider register
``lite_divider_q`` in ``mtb_clock_reset`` samples the input ``clk_lite_phase`` on every rising edge
of ``clk`` and has no reset, so ``clk_lite`` runs through every reset. The top drives
``clk_lite_phase`` from its own divider, so every slice and the top's AXI4-Lite master share one
phase. ``clk_lite`` rises on the ``clk`` edge that samples ``clk_lite_phase`` at 1. When
``test_mode`` is 1, ``mtb_clock_mux`` selects ``clk`` in place of the divider output. The two clocks
are synchronous, so no synchronizer is used between them. In the SDC, ``clk_lite`` is a clock
generated from ``clk`` by division by two at the output of the test clock mux.

The register file and the core exchange constants-memory accesses and ERROR clears by a
four-phase level handshake. The register file raises ``core_request`` with the address, direction
and data stable. The core performs the access and raises ``core_acknowledge`` with its read data.
The register file completes the AXI4-Lite response and drops the request, and the core then drops
the acknowledge. The core serves a constants access only in a cycle in which the engine does not
use the port, and it answers an ERROR clear at once. RUN, the status bits, the error flags and the
counters pass between the domains as plain levels.

Every register group sits behind an ``mtb_clock_gate`` whose enable is the group's own enable OR the
reset of its domain, so a synchronous reset reaches every register, and whose test enable is
``scan_en``. The groups are each power unit (enable when any thread is busy), the lane, the mixing
layer, the loader, the leaf stream, the node stream, the register file, and in the constants store
the preload registers and the staging register, eleven gates in release 2.0 and ten in release 1.x.
Control logic (scheduler, walker, tables) stays on the free clock. Release 2.1 keeps these eleven
gates and adds 127 (see Clock gates below). In releases 2.0 and 1.x the SRAM clock pins hang on the
register tree. In release 2.1 each SRAM has a gate of its own, whose enable is the macro's enable
(``ce`` AND NOT ``test_mode``) OR the core reset, like every other gate.

========================================= =================================================
target                                    value
========================================= =================================================
corner                                    SS, 0.63 V, 100 C, 5% OCV (hold also at FF)
clock uncertainty                         27 ps setup, 8 ps hold
insertion delay at SS                     350 ps or less on ``clk``, 420 ps or less on
                                          ``clk_lite``
skew                                      80 ps or less in each clock
SLVT share                                28% of cells or less (LVT unrestricted)
========================================= =================================================

The top balances all sixteen slices and the NTT engines to the insertion figures, which are handed
over per corner. Registers and clock cells use LVT, SLVT serves only the paths that need it, and RVT
may recover leakage. In release 2.1 a leakage recovery stage after routing moves combinational
cells with setup slack from SLVT to LVT and from LVT to RVT on the same footprint, and leaves the
registers, the clock gates and the clock network as they are. Its SLVT share is held below release
2.0's 14.82% (run r19), and measures 6.86% on its final layout (run r26).

Release 2.2
~~~~~~~~~~~

Release 2.2 runs ``clk`` at 833 ps (1.2 GHz) in ``func`` and 10 ns in ``shift``, and ``clk_lite``
at 1,666 ps, with the same uncertainties, OCV and divider. The abutting blocks' delays do not shrink
with the clock, so the stream and AXI4-Lite budgets keep their absolute figures, and the other ports
in ``func`` get half the period, as at 889 ps. The time left inside the block is the period less the
budget and the setup uncertainty.

============================== ================ ============ ========================
ports                          clock            budget       inside the block
============================== ================ ============ ========================
leaf stream                    ``clk``, 833 ps  355 ps       451 ps (release 2.1: 507)
node stream                    ``clk``, 833 ps  400 ps       406 ps (462)
AXI4-Lite                      ``clk_lite``,    980 ps       659 ps (771)
                               1,666 ps
reset, phase, test, scan       ``clk``, 833 ps  417 ps       389 ps (417)
every port in ``shift``        ``clk``, 10 ns   4 ns         5,973 ps
============================== ================ ============ ========================

``constraints/func_fast.sdc`` holds these figures and differs from ``constraints/func.sdc`` only in
the period and the 417 ps budget. Paths inside ``clk_lite`` lose 112 ps against release 2.1, and
paths between the two clocks 56 ps.

Vt use follows the same rules. Synthesis and the repairs at 833 ps may take SLVT wherever a path
needs it, registers and clock cells stay LVT, and the leakage stage moves a cell only where its
slack keeps the 26 ps margin. The final layout of release 2.2 has 9.02% SLVT cells (run r30), against
6.86% in release 2.1 and a planned 20% at most.

Clock gates
~~~~~~~~~~~

Release 2.1 has 138 clock gates. A gate on a register word sits behind its unit's gate and takes
that gate's clock, so the word is clocked only while both enables are asserted. Its enable is the
word's load condition OR the unit's reset, and takes the place of the word's hold multiplexer. Every
gate is placed at the centre of the clock pins that it drives before the clock tree is built.

The table gives every gate of release 2.1 by group. The flops column counts the registers clocked
directly by each gate. The duty is the share of time for which the gate's enable is asserted in the
workload run, taken from the static probability of its ``ENA`` pin in the activity of the partial
sign-off run of r22 on release 2.1's routed layout. A nested gate's duty is a share of all cycles,
not of its parent's open cycles. The first nine rows are the eleven gates of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 30 7 17 30 16

   * - group
     - gates
     - flops of each gate
     - enable, each OR the reset of its domain
     - duty
   * - power units 0, 1 and 2
     - 3
     - 328, and 24 word gates
     - a thread busy or started
     - 97.24%, 96.37%, 96.38%
   * - quadratic lane
     - 1
     - 934, and 32 word gates
     - start, a word in flight or ``state_valid``
     - 95.68%
   * - constants staging window
     - 1
     - 16 word gates
     - a window read or capture
     - 85.79%
   * - mixing layer
     - 1
     - 1,246
     - an input or stage valid
     - 21.11%
   * - loader
     - 1
     - 753
     - a leaf staged, a fill, a commit or a fold
     - 2.38%
   * - node stream
     - 1
     - 534
     - a push, a pop, a sent beat or a change of ready
     - 2.04%
   * - leaf stream
     - 1
     - 518
     - a push, a pop, a non-canonical flag or a change of ready
     - 1.03%
   * - register file (``clk_lite``)
     - 1
     - 82
     - an AXI4-Lite valid, a pending response or the core handshake
     - 0.47%
   * - constants preload
     - 1
     - 620
     - a preload capture
     - 0.01%
   * - level-buffer pair 0 (``low0``, ``high0``)
     - 2
     - one macro
     - ``ce`` AND NOT ``test_mode``
     - 0.91%
   * - level-buffer pair 1 (``low1``, ``high1``)
     - 2
     - one macro
     - ``ce`` AND NOT ``test_mode``
     - 0.45%
   * - state banks 0 and 1
     - 2
     - one macro
     - ``ce`` AND NOT ``test_mode``
     - 16.32%, 15.64%
   * - constants memory
     - 1
     - one macro
     - ``ce`` AND NOT ``test_mode``
     - 85.76%
   * - thread accumulator, each of 4 threads x 3 units
     - 12
     - 31
     - its write by a chain step
     - 20.38% to 20.44%
   * - thread ``x0`` and ``x1``, each of 4 threads x 3 units
     - 24
     - 31
     - start of the thread or its write by a chain step
     - 1.13% to 1.14%
   * - thread ``power_low``, each of 4 threads x 3 units
     - 12
     - 31
     - its write by a chain step
     - 1.13% to 1.14%
   * - thread ``power_cc``, each of 4 threads x 3 units
     - 12
     - 31
     - its write by a chain step
     - 0.57%
   * - thread results y0 and y1, each of 4 threads x 3 units
     - 12
     - 62
     - the last chain step
     - 0.57%
   * - lane capture words (``y0_q``, ``y1_q``, ``x_q`` words 2 to 15)
     - 16
     - 31
     - lane start
     - 6.80%
   * - lane state words 0 to 15
     - 16
     - 31
     - ``write_word`` of the word (of word 2 for words 0 and 1)
     - 6.80%
   * - constants staging words 2 to 15
     - 14
     - 31
     - capture of the word
     - 6.12%
   * - constants first words 0 and 1
     - 2
     - 31
     - last read of the window
     - 6.12%

The gates clock 9,763 of the 10,385 registers and all seven macros. The other 622 registers, in
the state store, the tree walker, the constants store and the clock and reset logic, are on the free
clock. In ``shift`` the test enable ``scan_en`` opens every gate, nested ones included, so every
gated flop shifts. The SRAM gates open too, but the wrappers hold ``ce_in`` low while ``test_mode``
is 1, so no macro is written.

Enables from ports
~~~~~~~~~~~~~~~~~~

A gate sits upstream of its flops, so its clock arrives earlier than theirs by its branch delay,
and an enable path to the gate has that much less of the period. Most enables come from registers.
Tracing each ``ENA`` pin back through combinational cells to ports and registers, in the routed
netlist of that run, finds the ports below. None of the 127 gates that
release 2.1 adds has a port in its enable, except ``test_mode`` at the SRAM gates.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - gate
     - ports in the enable
     - input delay of the port
     - clock-gating setup slack at SS
   * - node stream
     - ``m_node_tready``
     - 400 ps of 889 ps
     - +75.1 ps
   * - leaf stream
     - ``s_leaf_tvalid``
     - 355 ps of 889 ps
     - +41.3 ps
   * - register file
     - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_arvalid``
     - 980 ps of 1,778 ps (``clk_lite``)
     - +419.6 ps
   * - the seven SRAM gates
     - ``test_mode``
     - none, a constant in each mode
     - not timed

Each of the first three enables is timed against its port's input delay with the gate's own, earlier
clock, in the clock-gating checks of the sign-off timing. Their slacks come from the sign-off timing
of run r26 on release 2.1's final layout. At SS the worst path to each of these enables starts at a
register (``u_clock_reset.core_reset_q``, ``u_state_store.phase_q[7]`` and
``u_const_store.acknowledge_q``), so the paths from the ports have more slack. At FF the paths from
the ports are the worst, with +244.1 ps or more. ``test_mode`` is set by case analysis in both
modes, so the SRAM gates' enables have no timed path from it. The slot release also depends on
``m_node_tready``, but the state store is on the free clock, so no gate stands in that path.

Release 2.2 has the same gates and the same ports in their enables, at 833 ps. The patch adds no
gate and no port term. ``make fast-timing-record`` on release 2.2's final layout (run r30) gave
these clock-gating slacks in ``func``, where the path from the port is now the worst into each
enable:

=============== ============================== ===================== ========== ==========
gate            port                           input delay           setup, SS  hold, FF
=============== ============================== ===================== ========== ==========
node stream     ``m_node_tready``              400 ps of 833 ps      +65.2 ps   +90.7 ps
leaf stream     ``s_leaf_tvalid``              355 ps of 833 ps      +27.8 ps   +87.0 ps
register file   ``s_axil_awvalid`` and others  980 ps of 1,666 ps    +352.5 ps  +45.5 ps
=============== ============================== ===================== ========== ==========

The sign-off timing of r31 reads the leaf stream's enable at +26.1 ps, the worst setup path of the
block.

Resets
------

Both resets are active low and synchronous to their clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 44 16

   * - reset
     - register
     - clock
     - clears
     - minimum length
   * - ``rst_n``
     - ``core_reset_q``
     - ``clk``
     - walker, scheduler, slot tables, pipeline control, streams, error flags, ROOTS and NODES,
       core side of the register handshake
     - 4 ``clk`` cycles in every release
   * - ``s_axil_aresetn``
     - ``lite_reset_q``
     - ``clk_lite``
     - register file (RUN, pending responses, BVALID and RVALID)
     - 4 ``clk`` cycles (two ``clk_lite`` edges) in every release

The ``rst_n`` length covers the edge that sets ``core_reset_q``, the clock gates' latched enables,
the clearing edge of the gated registers, and two ``clk_lite`` edges at which the register file sees
CORE_RESET. The ``s_axil_aresetn`` length covers the edge that sets ``lite_reset_q`` and the edge at
which the gated register file clears. Neither length depends on the slot, because the slot phase,
the channel ring, the thread selects and the slot pointers clear at a single edge like every other
register, so the lengths are the same in every release. In release 2.1 a gate behind a unit gate
has the same reset term in its enable as the unit gate, so both open at the same edge and the
nesting adds no cycle. At power-on both resets are asserted
together for at least these lengths while ``clk`` runs and ``clk_lite_phase`` toggles. The divider
is correct from the first ``clk`` edge and needs no reset.

``rst_n`` alone drops all work in flight and empties both stream buffers. A node offered on
``m_node`` when ``core_reset_q`` rises is withdrawn and never sent. The register file keeps its
state, and accesses that need the core get SLVERR while ``core_reset_q`` is 1. After the reset the
core starts from empty, with subtree number 0. If RUN is 1 it preloads the constants and runs again.
A core access that a core reset interrupts may have taken effect, and its response is SLVERR, also
when the acknowledge arrives in the same cycle as the reset.

``s_axil_aresetn`` alone clears RUN, so the core stops admitting work and drains. Nothing in flight
is lost, and the walker, error flags and counters keep their state. The register file drops
``core_request`` at its first ``clk_lite`` edge in reset, with or without an acknowledge. A core
access that has started completes, and the core drops its acknowledge when it sees the request low.
Such an access may or may not take effect and gets no response. The register file starts a new core
access only after ``core_acknowledge`` has fallen.

Both resets together clear both domains, and they may be released in either order. The core then
stays idle until RUN is written. No port accepts a transfer while the logic behind it is in reset.
The values at the ports are given in *Seosan-MTB interface*, section Resets at the ports.

Modes
-----

======== ============= ============ ======================= ========================================
mode     ``test_mode`` ``scan_en``  clocks                  timed paths
======== ============= ============ ======================= ========================================
func     0             0            ``clk`` 889 ps,         functional
                                    ``clk_lite`` 1,778 ps
shift    1             free         ``clk`` 10 ns on every  shift and capture
                                    register
======== ============= ============ ======================= ========================================

In ``shift`` only ``test_mode`` is set by case analysis. ``scan_en`` is left free, so both the
shift paths and the capture paths are timed at 100 MHz. The 16 scan chains are balanced within 5%.
Every register is a scan flop. Releases 2.1 and 2.0 have 10,385 registers at their first
synthesis (runs r22 and r18), so their chains hold 649 or 650 flops each. Release 1.x has
9,194, 574 or 575 a chain. The RTL ties ``scan_out`` low until the chains are stitched by location
after the first global placement. In release 2.1 the flops of each chain are ordered by nearest
neighbour, and a hop onto a flop behind another gate counts 10 um more than its length, so that
most hops launch and capture under one gate and need no hold buffer. ``test_mode`` changes only
while both resets are asserted. After any use of scan the constants must be reloaded before RUN is
set.

Error behaviour
---------------

=================================== =========================== ==========================================
condition                           report                      effect
=================================== =========================== ==========================================
TLAST before leaf 255               ERROR.TLAST_EARLY           subtree aborted, next beat starts a subtree
no TLAST on leaf 255                ERROR.TLAST_MISSING         subtree aborted, beats dropped to TLAST
leaf word >= 0x7FFFFFFF             ERROR.NONCANONICAL          word reduced modulo p and used, flag
                                                                set for dropped beats too
CONST access while the engine runs  SLVERR                      no access
CONST write of a value >= p         SLVERR                      not written
CONST write with a partial strobe   SLVERR                      not written
core access during core reset       SLVERR                      may have taken effect if interrupted
unmapped address                    SLVERR                      read data 0
=================================== =========================== ==========================================

Error flags stay set until they are cleared by a write of 1 or by a core reset. A stuck
``clk_lite_phase`` stops ``clk_lite`` and is not detected. Constants changed while a subtree is
partly done give that subtree nodes under two sets of constants, so software changes them only
between core resets or after the last root.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.3 times as wide as it is high. It is computed from the synthesized
standard-cell area at 48% of the core area that the macros leave free. The floorplan script
derives it from the level's netlist in whole rows (0.27 um) and sites (0.054 um), each count
rounded up, and adds a core margin of 1.08 um on every side. The outline is then fixed in the
flow's settings and written into the level's sign-off configuration as a die-area goal, and later
netlists keep it. A later RTL change needs a reason from a report, a review or a failing test.

Release 2.2's outline comes from its own netlist at its first floorplan (run r29). Its 8,388.0 um^2
of standard cells and the macros need 26,556.1 um^2 of core, which at 1.3:1 is 142.93 um high. That
gives 530 rows (143.100 um), and 1.3 times their height, 186.03 um, gives 3,445 sites (186.030 um).
The die is 188.190 x 145.260 um (27,336.5 um^2), 0.378 um narrower and 0.27 um lower than release
2.1's, and the starting utilization is 47.82%. The macros follow the rules below, so the
level-buffer pairs and the constants memory stand 0.288 um lower, the east column 0.378 um and the
constants memory 0.216 um further west, and the west column and the state banks keep release 2.1's
positions. The pins keep their edges, layers and order, and *Seosan-MTB integration* gives their
positions.

Release 2.1's outline comes from its own netlist, because its gates replace hold multiplexers and
its 8,419.4 um^2 of standard cells would start at 45.6% in release 2.0's outline. The floorplan
read that area from the synthesized netlist at the level's first floorplan (run r22). Cells and
macros need 26,621.5 um^2 of core, which at 1.3:1 is 143.10 um high. That gives 531 rows (143.370
um), and 1.3 times their height, 186.38 um, gives 3,452 sites (186.408 um). The die is 2.9% smaller
than release 2.0's, and the top takes the new pin positions from *Seosan-MTB integration*.

Release 2.0's outline comes from its first synthesis at the slow corner (run r18): 62,825 cells
including the seven SRAMs, 10,385 registers, and 8,853.8 um^2 of standard cells as the floorplan
reads them, before the scan flops are swapped in. Cells and macros need 27,526.7 um^2 of core,
which at 1.3:1 is 145.51 um high. That gives 539 rows (145.530 um), and 1.3 times their height,
189.19 um, gives 3,504 sites (189.216 um). The die is 6.9% larger than release 1.x's.

Release 1.x's outline was fixed at RTL freeze (commit 24d133a) from a two-unit synthesis at the
slow corner (57,167 cells, seven of them macros, before the scan flops are swapped in), and the
floorplan now sets it directly. The die is 185.058 x 142.83 um, or 26,431.8 um^2. The one change
since, the constants select of DR-18, synthesizes to 8,046.2 um^2 of cells, a starting utilization
of 48.33% in the fixed outline.

============================================ ========================= ========================= =========================
item                                         release 2.1               release 2.0               release 1.x
============================================ ========================= ========================= =========================
level buffers (4 x 16.72 x 84 um)            5,617.9 um^2              5,617.9 um^2              5,617.9 um^2
state banks (2 x 33.25 x 46.8 um)            3,112.2 um^2              3,112.2 um^2              3,112.2 um^2
constants memory (8.36 x 42 um)              351.1 um^2                351.1 um^2                351.1 um^2
macros                                       9,081.2 um^2              9,081.2 um^2              9,081.2 um^2
standard cells, synthesized                  8,419.4 um^2              8,853.8 um^2              7,989.3 um^2
cells at 48% of the free area (cells / 0.48) 17,540.3 um^2             18,445.4 um^2             16,644.4 um^2
core, rows of sites                          531 rows of 3,452 sites,  539 rows of 3,504 sites,  521 rows of 3,387 sites,
                                             186.408 x 143.370 um,     189.216 x 145.530 um,     182.90 x 140.67 um,
                                             26,725.3 um^2             27,536.6 um^2             25,728.3 um^2
die, with a 1.08 um (four-row) core margin   188.568 x 145.530 um,     191.376 x 147.690 um,     185.06 x 142.83 um,
                                             27,442.3 um^2             28,264.3 um^2             26,431.8 um^2
starting utilization                         47.72%                    47.97%                    48.33% (netlist of DR-18)
============================================ ========================= ========================= =========================

Macro columns
~~~~~~~~~~~~~

The west column holds level-buffer pair 0 flush with the north core edge and state bank 0 1.08 um
above the south edge. The east column holds pair 1 and state bank 1 the same way. A level buffer
(84 um) over a state bank (46.8 um) needs 130.8 um. Release 2.1's core height leaves 12.6 um, 1.08
um of it below the bank and 11.5 um between the bank and the pair. Release 2.0's leaves 14.7 um,
with 13.6 um between the bank and the pair. Release 1.x's leaves 9.9 um,
with 8.8 um between the bank and the pair. The column fits whenever the outline comes from 6,317
um^2 of cells or more (1.3 x 130.8^2 = 22,241 um^2 of core). Below that, the state banks move to
the south edge of the central region, beneath their word halves, and the bands sit above them.

The macros' pins lie on M4 along one vertical edge, and every macro faces its pins toward the
core. Their obstructions cover M1 to M4 only, so signals cross them on M5 to M7. The two macros of
a pair sit side by side with a 3 um channel between them for the outer macro's pins, and every
macro has a 1 um halo. A strip of 8 um between each column and the core edge holds the port
buffers and port registers. Its rows are short, and each must still receive its tap cells. The
state bank sits beneath its pair, flush with the inner macro's core-side edge. Positions are
snapped to the 0.054 um site grid, and y origins to the 0.048 um M4 grid.

Three rules keep global routing clear around the macros (run record r04). The bank's lowest data
pins sit at its bottom corner, so the bank stands 1.08 um above the core edge, where the macro halo
leaves no row, and their wires can spread below it. The channel between a bank and the pair above
it carries the stream wires and both macros' pin fan-out, so a soft placement blockage keeps cells
out of it. Wires that cross a macro have only M6 horizontally, so during global placement the strips
between the columns and the core edges are held to 30% density, which leaves them mostly to the port
logic, and the datapath stays in the central region.

The positions below follow from these rules and each release's outline, with x measured from the
die's west edge. In the larger outlines of releases 2.1 and 2.0 the west column's x positions and
both state banks' heights are those of release 1.x. The level-buffer pairs rise with the north edge,
and the east column and the constants memory move east. Release 2.1's positions are those of its
first floorplan (run r22).

================================== ===================== ===================== ====================
item                               release 2.1           release 2.0           release 1.x
================================== ===================== ===================== ====================
west strip                         7.99 um               7.99 um               7.99 um
west column (low0, channel, high0) 9.07 to 45.50 um,     9.07 to 45.50 um,     9.07 to 45.50 um,
                                   36.43 um wide         36.43 um wide         36.43 um wide
channel in each pair               2.99 um               2.99 um               2.99 um
state bank 0                       12.20 to 45.45 um,    12.20 to 45.45 um,    12.20 to 45.45 um,
                                   y 2.16 to 48.96 um    y 2.16 to 48.96 um    y 2.16 to 48.96 um
level-buffer pairs                 y 60.43 to 144.43 um  y 62.59 to 146.59 um  y 57.74 to 141.74 um
central region between the columns 45.50 to 143.05 um,   45.50 to 145.85 um,   45.50 to 139.54 um,
                                   97.54 um wide         100.35 um wide        94.03 um wide
central region inside the halos    46.50 to 142.05 um,   46.50 to 144.85 um,   46.50 to 138.54 um,
                                   95.54 um wide         98.35 um wide         92.03 um wide
state bank 1                       143.05 to 176.30 um   145.85 to 179.10 um   139.54 to 172.79 um
east column (high1, channel, low1) 143.05 to 179.48 um,  145.85 to 182.28 um,  139.54 to 175.97 um,
                                   36.43 um wide         36.43 um wide         36.43 um wide
east strip                         8.01 um               8.01 um               8.01 um
constants memory                   100.28 to 108.64 um,  101.68 to 110.04 um,  98.50 to 106.86 um,
                                   y 102.43 to 144.43 um y 104.59 to 146.59 um y 99.74 to 141.74 um
================================== ===================== ===================== ====================

Central region and bands
~~~~~~~~~~~~~~~~~~~~~~~~

The central region holds the sliced datapath in 31 horizontal bands of ten rows (2.7 um) each,
bit 0 at the south, so bits 0 to 30 span 83.7 um from the south core edge (y 1.08 to 84.78 um) in
every release. Band b holds bit b of every sliced register. The registers stand in columns of
equal width, from west to east words 0 to 7, the power units' multipliers, the lane's multipliers
and words 8 to 15. That is 22 columns in releases 2.1 and 2.0, with three power-unit multipliers,
and 21 in release 1.x. Each multiplier is a column that crosses all bands. The slice-placement
script places these registers from their names after every synthesis or ECO, and a check holds each
one inside its band in the routed database.

============================================ ============ ============ ============
sliced register                              release 2.1  release 2.0  release 1.x
============================================ ============ ============ ============
lane ``state_q`` (16 x 31)                   496          496          496
mixing layer ``stage_q`` (16 x 31)           496          496          496
mixing layer ``out_q`` (16 x 31)             496          496          496
``operand_a_q`` and ``operand_b_q`` (2 x 31) 372 (6 x 62) 372 (6 x 62) 310 (5 x 62)
all sliced registers                         1,860        1,860        1,798
columns                                      22, 4.34 um  22, 4.47 um  21, 4.38 um
============================================ ============ ============ ============

The constants memory sits at the north edge of the central region, 6 um east of the clock pin. Its
bottom edge, less the halo, bounds the central region at y 101.43 um in release 2.1, at y 103.59 um
in release 2.0 and at y 98.74 um in release 1.x. The remaining 60 um (62 um in release 2.0 and 57 um
in release 1.x) at the north, above the bands, holds
the constants memory, the constant registers, the register file, the walker, the scheduler and the
clock and reset logic, beneath the north pins.

Pins and layers
~~~~~~~~~~~~~~~

============ ============================================================ ==========
edge         ports                                                        layers
============ ============================================================ ==========
west         leaf stream (259 pins)                                       M4, M6
east         node stream (275 pins)                                       M4, M6
north        ``clk`` at the centre, ``rst_n``, ``clk_lite_phase``,         M5, M7
             AXI4-Lite, ``scan_en``, ``test_mode``, scan chains (150
             pins)
============ ============================================================ ==========

M4 and M6 are horizontal and M5 and M7 vertical in the ASAP7 technology, which sets the layers per
edge. The north pins lie within the central region's span. Leaf and node data pins are in
bit-major order, so bit b of each word enters at the height of band b.

Signals route on M1 to M7. M8 and M9 carry the top's power.

Power grid
~~~~~~~~~~

========= ============================================ ==========
layer     use                                          pitch
                                                       per net
========= ============================================ ==========
M1, M2    rails along the cell rows                    0.54 um
M5        vertical straps, and macro grids across      2.16 um
          each SRAM's M4 supply pins
M6        horizontal straps                            8.64 um
M7        vertical straps, the block's power pins      10.8 um
========= ============================================ ==========

The top feeds the block through M8 and M9 straps at a pitch of 10.8 um. Static IR analysis places
a source on each M7 strap every 10.8 um, standing for the chip's feed points on M9.

IR budget
~~~~~~~~~

Static IR drop stays within 3% per rail, which is 18.9 mV at 0.63 V, measured from those sources.
The drop of the chip's own grid above the feed points belongs to the top's budget.

================== ============ =========================
load               power        current at 0.63 V
================== ============ =========================
each 256x128 macro 2.5 mW       4.0 mA
each 64x256 macro  2.5 mW       4.0 mA
256x32 macro       1.0 mW       1.6 mA
all seven macros   16.0 mW      25.4 mA
================== ============ =========================

The standard cells' power comes from the workload run's activity. Each macro draws its current
through the M5 macro grid into its M4 supply pins. IR figures that rest on the typical-only SRAM
views are estimates.

Power
-----

Power is the sign-off command's figure at SS on the activity of the workload run. It adds the fixed
SRAM power of the IR budget above to what the SRAMs' Liberty views charge. Release 2.1 must draw at
most 57.69 mW, 10% below release 2.0's 64.1 mW (run r20), and the goal stands in its sign-off
configuration. Releases 2.0 and 1.x have no power goal.

Release 2.2 must draw at most 44.85 mW. The fixed 16.0 mW of the SRAMs does not scale with the
clock, so only the rest of release 2.1's figure, 25.75 mW, is scaled, and 16.0 + 25.75 x 889/833 x
1.05 = 44.85 mW keeps the energy of a compression outside the fixed SRAM power within 5% of release
2.1's. The goal stands in its sign-off configuration. Release 2.2 draws 43.77 mW on the workload at
833 ps (run r30): 16.0 mW fixed and 27.77 mW in the cells, clock tree, wires and the SRAMs' Liberty
views, whose energy a compression is 1.0% above release 2.1's. The new registers sit behind the
mixing layer's gate or on the walker's free clock, and the 888 hold buffers take 0.03 mW.
Release 2.3 has release 2.2's goal, and section Spare cells gives its figure.

The breakdown of release 2.0's sign-off database (run r21) chose the measures of release 2.1. Its
64.14 mW split into 38.41 mW in the seven SRAMs and 25.73 mW in the standard cells, clock tree and
wires. The SRAMs' Liberty views charge every clock edge, enabled or not, which came to 21.18 mW,
while the macros were enabled in 0.45% to 85.76% of cycles. The gates of the power units and the
lane were open in 95.68% to 97.24% of cycles, and their thread, capture and state words held in
76.0% to 96.7% of all cycles. The mixing layer, loader, streams, register file and preload were
open in 21.11% of cycles or less, so they get no new gate. From these duties r21 estimated 17.53
mW of saving from the SRAM gates and 40.34 mW for release 2.1 with every measure.

============================================ ============== ============== ==============
figure at SS on the workload                 release 2.2    release 2.1    release 2.0
============================================ ============== ============== ==============
clock                                        833 ps         889 ps         889 ps
power                                        43.77 mW (r30) 41.75 mW (r26) 64.14 mW (r21)
SRAMs, Liberty views and fixed power         21.05 mW (r30) 20.85 mW (r26) 38.41 mW (r21)
standard cells, clock tree and wires         22.71 mW (r30) 20.90 mW (r26) 25.73 mW (r21)
============================================ ============== ============== ==============

The release 2.2 figures come from the sign-off command's power check in run r30, on the final
layout of release 2.2 with the workload run at 833 ps. The release 2.1 figures come from the sign-off command's power check in run r26, on the final
layout of release 2.1. The partial sign-off run of r22 had measured 42.63 mW on an earlier routed
layout, before leakage recovery. The SRAM figures rest on the abstract, typical-only Liberty views
of the macros and are estimates.

Spare cells
-----------

Release 2.3 holds clusters of spare cells in its base layers, so that a later change of its function
can be made in the metal and via layers alone. The clusters are inserted by ``flow/spares.tcl``
after global placement, before the scan chains are stitched, and are legalized, clocked and routed
with the rest of the block. The outline, pins, macro places and power grid are release 2.2's, and
the sign-off configuration holds them against release 2.2's final layout.
*Seosan-MTB integration*, section Release 2.3, gives the spare map and how a change uses the
spares.

Each cluster holds the cells below, all LVT like the registers and clock cells, at the smallest full
drive that the flow allows (cell names end in ``_ASAP7_75t_L``).

============== ============ ============ ===============
type           cell         per cluster  in the block
============== ============ ============ ===============
inverter       ``INVx1``    2            218
buffer         ``BUFx2``    2            218
NAND2          ``NAND2x1``  2            218
NOR2           ``NOR2x1``   2            218
AND2           ``AND2x2``   1            109
OR2            ``OR2x2``    1            109
AOI22          ``AOI22x1``  1            109
OAI22          ``OAI22x1``  1            109
XOR2           ``XOR2x1``   1            109
XNOR2          ``XNOR2x1``  1            109
majority       ``MAJx2``    1            109
scan flop      ``SDFHx1``   2            218
tie-low        ``TIELOx1``  1            109
all                         18           1,962
============== ============ ============ ===============

Placement
~~~~~~~~~

One cluster stands at each point of a grid of 15 um pitch over the standard-cell rows, the bit bands
included. A second grid at half that pitch covers the boxes that hold the middle of the tree
walker's, the node output's and the register file's cells, between the 25% and 75% quantiles of
their cell positions in x and in y, widened by a quarter pitch. A grid point moves to the nearest
row within 2 um, and is dropped where no row is that near, as over the macros. A point within half
its pitch of a cluster already placed is skipped. Where a site then still lies more than 15.5 um
from every cluster, a cluster is added at the site that brings the most such sites within that
reach. The final layout of release 2.3, laid out in run r34 and signed off in r35, has 109 clusters:
75 on the grid, 24 over the three units and 10 added for reach.

The clusters come after global placement, which does not see them, so legalization pushes the cells
beside each cluster into the neighbouring rows and crowds the datapath there. Global routing then
ended one to five gcell edges over capacity at release 2.2's routability target of 0.85, with or
without a free site on each side of a spare (run r34). Release 2.3's global placement therefore
spreads cells from a routability target of 0.80, which inflates the cells of the crowded datapath
earlier and leaves room beside the clusters. Release 2.2 keeps 0.85.

Every standard-cell site of the routed database must lie within 20 um (Manhattan) of a spare flop
and of a spare gate of each type. ``make spares-spare-check`` measures this over every site. The
insertion aims at 15.5 um from a cluster's centre, which leaves room for the width of a cluster and
for legalization.

Connections
~~~~~~~~~~~

Every input of a spare gate is tied to its cluster's tie-low cell, and its output is left open, so
a change reconnects a spare in metal and vias only. A gate with its inputs low holds its output and
draws leakage only. The gates, the tie cells and the tie nets are ``dont_touch``, so that no repair
resizes, moves or removes them. The flops are not, because a ``dont_touch`` flop stops the clock
tree builder, and no repair removes a register.

A spare flop is built as the scan swap builds its flops. SE is on ``scan_en``, and QN drives a net
of its own, which holds SI until the chains are stitched. Only D is tied low. The clock pin is on
the ungated ``clk``, or on the ungated ``clk_lite`` for the clusters inside the register file's box
and the clusters nearest to it, so the tree is built and balanced with the spare flops as sinks,
and a change adds no tree cell. ECO 2 may add up to 8 registers in either clock domain, so the
clusters nearest the register file's box join ``clk_lite`` until five clusters, ten flops, are on
it (``spare_lite_clusters`` in the flow settings). The spare check fails with fewer than ten spare
flops on ``clk_lite``. The spare flops are stitched into the 16 chains with the other registers and
counted in their balance. A spare flop has no reset. A register that a change builds from a spare
flop and that needs a reset takes it, through spare gates, from its own domain's registered reset,
``core_reset_q`` on ``clk`` and ``lite_reset_q`` on ``clk_lite``.

Budgets
~~~~~~~

The table gives release 2.2's figures, the estimates made before release 2.3 was built, and release
2.3's figures from run r35.

================================== ================= =================== ==========================
item                               release 2.2 (r31) release 2.3,        release 2.3 (r35)
                                                     estimate
================================== ================= =================== ==========================
clusters                           none              about 80            109
spare cells                        none              about 1,450         1,962
spare flops                        none              about 160           218, ten on ``clk_lite``
placed cells                       66,104            about 67,550        69,310
scan flops                         10,416            about 10,576        10,634
scan chains                        16 of 651         16 of about 661     16 of 664 or 665
standard-cell area                 9,973.7 um^2      about 185 um^2      10,354.1 um^2, 380.4 um^2
                                                     (1.9%) more         (3.8%) more, 251.1 um^2
                                                                         of it in spares
utilization after routing          56.86%            about 57.8%         59.03%, 1.43 points of it
                                                                         in spares
``clk`` insertion and skew at SS   271.8 ps, 26.0 ps under 350 ps and    273.7 ps, 42.7 ps over
                                   over 10,339 sinks 80 ps               10,547 sinks
power on the workload at SS        43.77 mW          about 44.2 mW       44.72 mW, 0.69 mW of it
                                                                         in spares
setup at SS, hold at FF            +26.1 ps, +2.6 ps both met            +23.9 ps (an estimate, on
                                                                         an SRAM read), +2.2 ps
================================== ================= =================== ==========================

The power stays within release 2.2's goal of 44.85 mW, but only by 0.13 mW, so every cluster keeps
both its flops. Had the goal bound, the clusters over the datapath would have kept one flop each,
with no 15 um square left without a spare flop.

Metal-only ECO 2
----------------

Release 2.4 adds PEAK (see Slot release) to release 2.3 in its metal and via layers alone. The ECO
stage (``flow/eco2.tcl``) starts from release 2.3's final database, reconnects spare cells that
already stand there and routes again only the nets that it touches. No cell is added, removed,
moved or resized, and fill stays, so release 2.3's base masks serve release 2.4.

Nets
~~~~

Synthesis keeps register names but not net names, so ``scripts/eco2_trace.py`` finds the nets by
their function on a dump of release 2.3's routed database: every net in the fan-out of the slot
pointers, the register file's acceptance registers and the address ports is evaluated over all
values of those inputs. The slot count exists as six nets, and a net that no adder cell drives is
taken, since an adder's sum output loaded with the change's wires is slow. The read acceptance
exists as a net, and so does the decode of address bits 11:4. The whole SLOTS select was merged into
the read multiplexer, so the change forms it from the acceptance, that decode and address bits 3 and
2. The nets, their drivers and places stand in ``doc/eco2_nets.csv``, and the ECO stage stops if
release 2.3's database does not hold them.

Logic and map
~~~~~~~~~~~~~

The change's logic is ``eco/peak_logic.sv``: the comparison of the count with PEAK, the greater of
the two forced to 0 by ``core_reset_q``, and that value ORed into the next state of
``rdata_q[13:8]`` when SLOTS is read, where release 2.3's read value is 0. Synthesis maps it onto
the spare gate types alone, timed by ``eco/peak_logic.sdc`` against the count bits' late arrival,
with no gate driving more than three. ``scripts/eco2_map.py`` then assigns each mapped gate to a
spare of its type by annealing on wire length, with the late nets weighted by their loads, and
applies the six fixed assignments of ``eco/peak_map_fixed.csv``, which moved gates of the worst
routed path (run r37). The six PEAK registers are spare flops on the ungated ``clk``. They keep
their scan chains, order and scan enable, and only their D changes. A spare flop has no reset, so
PEAK clears through spare gates from ``core_reset_q``.

The ECO stage checks that every used spare has the cell and place that release 2.3's spare map
gives, clears ``dont_touch`` on each used spare and each tie net that it edits, takes the inputs off
the tie net and joins the functional nets, and sets ``dont_touch`` again. Hold is judged at SS and
FF before routing, with no wire on the touched nets, and a path that misses the margin of 5 ps gets
a free spare buffer in front of the gate input that it enters. The touched nets are guided on M2 to
M5 and routed by the incremental global and the detailed router, with no placement step.

Budgets
~~~~~~~

================================== ===================== ===========================================
item                               estimate              release 2.4 (r39)
================================== ===================== ===========================================
registers changed                  6 spare flops on      6 spare flops on ``clk``
                                   ``clk``
gates changed                      37 to 49, up to 12    47 gates and 2 hold buffers: 11 AND2, 9
                                   hold buffers, 60 at   OR2, 7 OAI22, 14 INV, 3 MAJ, 2 NOR2, 1
                                   most                  NAND2, 2 BUF
cells added, removed, moved,       0                     0
resized
nets rerouted                      about 100             91
layers changed                     below M6 if possible  M2 to M7 and V1 to V6 (r39)
power on the workload at SS        under 44.85 mW        44.72 mW, as release 2.3
setup at SS, hold at FF            both met              +9.4 ps, +2.2 ps
================================== ===================== ===========================================

The change's paths from the slot count into the read-data register have the least setup of the
block, because the count comes late from the state store's subtractor and the spares of one
function stand up to 30 um apart. Hold needed two buffers, on the branches from two PEAK registers
through their multiplexers into the read-data register.

Metal-only ECO 3
----------------

Release 2.5 widens the walker's two counts of compressions in flight from four bits to five in
release 2.4's metal and via layers alone, with release 2.4's spares that ECO 2 left free. The RTL
keeps the four low bits in ``inflight_q`` and gives the fifth its own register,
``inflight_top_q``, so that every register of release 2.4 keeps its name. The fifth bit changes
when the four-bit count passes 15 upwards or 0 downwards, and the release term of a context, which
frees its half, needs the fifth bit at 0 unless the context's root finishes.

Nets and logic
~~~~~~~~~~~~~~

``scripts/eco3_trace.py`` finds the change's nets by their function on a dump of release 2.4's
routed database, as for ECO 2: the commit and the finish of each context, the clear of each
context's counters (core reset or allocation), the decode of level 8 of the finishing node, and each
context's release term without its allocation bit (the root finished, or aborted with the four-bit
count at 0). The release term must be one net from which every other net of the same function is
formed, or the trace stops, since a copy would keep the old function. The nets stand in
``doc/eco3_nets.csv``.

The change's logic is ``eco/inflight_logic.sv``. For each context it forms the fifth bit's next
state from the four count bits, the commit, the finish and the clear, and the new release term as
the old term ANDed with the fifth bit's inverse or the root's finish. The ECO stage
(``flow/eco3.tcl``) moves every load of the old release term to the new one. Synthesis maps the
logic onto the spare gate types without AND2 and OR2, which each cluster holds once and which ECO 2
left scarcest (35,369 sites farther than 20 um from a free AND2), and ``scripts/eco3_map.py``
assigns each gate to a spare of its type that ``doc/eco2_map.csv`` does not name, by annealing on
wire length. The two fifth-bit
registers are free spare flops on the ungated ``clk``, which keep their scan chains, order and
scan enable, and clear synchronously through the clear nets, which carry ``core_reset_q``.

The ECO stage checks each used spare's cell and place against the spare map, and that it is still
free in release 2.4: a gate's inputs on a tie net and its output on no net, a flop's D on a tie net
(its QN already feeds the next scan input). It then judges hold and routes the touched nets as ECO
2's stage does. The registers whose logic changed are found by walking the
database from the moved loads (``allocated_q[1:0]`` and ``older_q``) and are judged with the two
new registers.

Budgets
~~~~~~~

================================== ===================== ===========================================
item                               estimate              release 2.5 (r45)
================================== ===================== ===========================================
registers changed                  2 spare flops on      2 spare flops on ``clk``
                                   ``clk``
gates changed                      30 to 40, 48 at most, 38 gates: 16 NAND2, 10 INV, 8 NOR2, 2 OAI22,
                                   no AND2 or OR2        2 XOR2, no hold buffer
cells added, removed, moved,       0                     0
resized
loads moved                        5                     5
nets rerouted                      about 60              65
power on the workload at SS        under 44.85 mW        44.72 mW, as release 2.4
setup at SS, hold at FF            both met              +9.4 ps (release 2.4's path), +1.9 ps
================================== ===================== ===========================================

The change's own paths meet setup by 76.5 ps at SS and hold by 38.5 ps at FF in the layout tool's
routed timing, so no spare buffer was needed for hold.
