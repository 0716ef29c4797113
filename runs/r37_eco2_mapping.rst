r37 ECO 2, nets, mapping and timing of the change on release 2.3's routed database
===================================================================================

These trials judged how the logic of PEAK reaches release 2.3's spares before the level was signed
off. Each ran the ECO stage (``flow/eco2.tcl``) on release 2.3's final database, which takes under a
minute with its detailed route, and read the timing of the changed ends on the router's extraction
at SS and FF. That timing is the flow's own and came out 16 to 17 ps worse than the sign-off's on
the same layouts (r38, and the layout chosen below).

Nets
----

``scripts/eco2_trace.py`` evaluated every net in the fan-out of the slot pointers, the register
file's acceptance registers and the address ports over all their input values. It found all six
count bits, the read acceptance (``arready_q`` and not ``lite_reset_q`` and ``arvalid``) and the decode
of address bits 11:4 as nets of their own. Neither the whole SLOTS select nor the word-offset decode
exists, since synthesis merged them into the read multiplexer, so the change rebuilds the select
from the acceptance, the decode of bits 11:4 and address bits 3 and 2 (two gates). The slot count
need not be rebuilt. Four count bits have a buffered copy as well as an adder output; the first
mapping took the adder's sum output for bit 3, whose ``FAx1`` then drove 10 fF at 375 ps and left
setup 227 ps short. The trace now prefers a net that no adder cell drives.

Mapping
-------

================================================ ====== ====== ===================== =====================
mapping and assignment                           gates  hold   setup at SS, flow's   note
                                                        bufs   timing
================================================ ====== ====== ===================== =====================
area mapping, count bit 3 from the adder          42     0      -227 ps               adder output loaded
area mapping, buffered count bits                 42     0      -55 ps                NAND2 select over six
                                                                                      muxes, 87 ps
mapping timed to the count bits' arrival          36     2      -64 ps                hold 2 buffers
annealed assignment, late nets weighted           36     2      -20 ps
earlier required times, fan-out 3 (kept)          47     2      -0.9 ps to -46 ps     depends on the
                                                                                      annealing's order
same, deterministic annealing                     47     2      -46.3 ps
same, four rounds of moves on the routed path     47     2      -7.6 ps               sign-off +9.4 ps
================================================ ====== ====== ===================== =====================

The mapping's constraints (``eco/peak_logic.sdc``) give the count bits' arrival at SS from the first
mappings (463 to 744 ps) and ask the outputs 70 to 80 ps earlier than the registers need them,
since synthesis sees no wire and the spares of one function stand up to 30 um apart. A select that
reaches clusters 40 um apart from one ``NAND2x1`` took 87 to 100 ps, so no gate drives more than
three. Barring AND2 and OR2, which each cluster holds once, gave 55 to 58 gates and 108 to 190 ps
short. Weighting the read path's output nets 2 to 16 times gave 8.5 to 29 ps short.

The annealing summed the wire lengths of a set of nets in Python's hash order, so two runs of the
same inputs could take different paths and end 0.9 or 46 ps short. It now sums in name order and
repeats byte for byte. From its result, each round tried every move of a gate on the worst routed
path to another spare of its type within 25 um and every swap with a like gate (77 to 81 layouts a
round), and kept the best. Four rounds moved six gates and gained 38.7 ps, and a fifth gained
nothing more. Those six assignments stand in ``eco/peak_map_fixed.csv``, which the map applies after
annealing.

Hold
----

Before routing, with no wire on the touched nets, paths from the PEAK registers through one
multiplexer and the read gating into ``rdata_q[13:8]`` missed hold at SS by up to 4.6 ps. The
stage puts a free spare buffer in front of the multiplexer input that such a path enters, which
delays only that branch: two buffers, after which hold met at SS and FF with the 5 ps margin. The
later clock leaf was not needed.

Layers
------

The touched nets were guided on M2 to M5. The detailed router still placed wires on M6 on 30 nets
and on M7 on 5, and removed the old M6 and M7 wires of 6 and 1 touched nets. Closing M6 and M7 to
the incremental global route changed nothing, since the guides already lay below M6. Giving the
detailed router M5 as its top layer made it route anew every net with wire above it (7,526 nets),
and that run was stopped. So release 2.4 changes every metal and via layer from M2 and V1 up to M7
and V6 (``scripts/def_layers.py``, see r39).
