r44 Release 2.5, trace, first map, change and first sign-off
=============================================================

Release 2.4's routed database was rebuilt from a clean build folder (``make eco2-final``), and its
final map came out byte-identical to ``doc/eco2_map.csv``. ``make eco3-final`` then traced the
change's nets, mapped ``eco/inflight_logic.sv`` onto the spare types, assigned the spares and made
the change, and ``make eco3-signoff SIGNOFF_OPTIONS=--record`` judged it with every check of the
sign-off command, the project's own checks and the two-step proof. The command ended with SIGNOFF
PASS: 29 checks passed, and antenna, rebuilt, levels, faults and, in a recording run, record had
nothing to judge. The own checks passed 11 of 11 and both proofs ended EQUIVALENT.

The patched tree was written again about 20 minutes into the run, when ``make eco3-layout-picture``
reapplied the patch with a third case in the testbench (subtree 6 below). The bench check had run
on the testbench with two cases before that. The mutant and gate-level checks ran after it, so the
run mixed the two testbenches, and r45 judged the level again with the final one.

Trace and map
-------------

The release term of each context exists as one net, the output of an AO32 that ORs the root's
finish with the aborted bit ANDed with the four count bits at 0 (``_046898_`` for context 0 with
three loads, ``_046900_`` for context 1 with two). The allocation bit is ANDed after it. Each term
has one inverted copy, formed from it, so moving the term's loads changes every use. The commit,
the finish, the clear and the level-8 decode of each context exist as nets, and the trace takes the
first of true polarity by name.

A first trace stopped with "2 nets carry release_old[0], the change can take over only one",
because it counted the inverted copy as a second carrier. The trace now accepts copies that are
formed from the chosen net and stops only on one formed independently.

Synthesis mapped the logic onto 30 gates (14 AND2, 8 NOR2, 2 AOI22, 2 OR2, 2 XNOR2, 2 INV). The
spares that release 2.4 leaves free near the walker hold 10 AND2 within 25 um, so four AND2 stand
up to about 40 um away, on the fifth bit's next state, which has slack to spare. The two registers
took ``spare_c79_flop_1`` (context 0) and ``spare_c5_flop_1`` (context 1).

Change
------

A first run of the ECO stage stopped at ``all_fanout``, which the layout tool lacks. The stage now
walks the database from the moved loads to the registers: ``allocated_q[0]``, ``allocated_q[1]``
and ``older_q``. Its first hold judgement read every path slack as 10^12 times its value, because
it passed the path's slack property, already in ps, through ``sta::time_sta_ui``, as
``flow/eco2.tcl`` does. The stage now reads the property as it is. Release 2.4's stage keeps the
conversion, so it judges hold on negative slacks only and a path between 0 and the 5 ps margin
passes; its layout is left as it is.

::

  eco3: 32 used spares free and as the spare map gives them, 19 nets as the trace found them
  eco3: 30 spare gates and 2 spare flops connected, 5 loads moved to the new release terms, 63 nets touched
  eco3: eco3_unrouted func_slow max worst slack -7.6 ps, changed ends 137.2 ps
  eco3: eco3_unrouted func_fast min worst slack 5.1 ps, changed ends 33.5 ps
  eco3: 0 hold buffers
  eco3: 0 cells added, 0 removed, 0 resized, 0 moved, 63 nets routed again
  eco3: eco3_routed func_slow max worst slack -7.6 ps, changed ends 104.5 ps
  eco3: eco3_routed func_fast min worst slack 5.1 ps, changed ends 37.8 ps

The worst setup path of the layout tool (-7.6 ps) is release 2.4's PEAK path, which the sign-off
reads as +9.4 ps. The 63 nets are 17 traced nets, 14 tie nets, the two flops' outputs and 30 new
nets. ``scripts/def_layers.py`` found 64 nets changed on M2, 26 on M5, 13 on M6 and 5 on M7, so the
change again touches every metal layer from M2 to M7 and every via layer from V1 to V6.

Sign-off
--------

============================== ============== ============== ==============================
figure                         release 2.4    release 2.5    source
============================== ============== ============== ==============================
setup at SS, func              +9.4 ps        +9.4 ps        sign-off slack
hold at FF, func               +2.2 ps        +0.8 ps        sign-off slack
power on the workload at SS    44.72 mW       44.72 mW       sign-off power (goal 44.85)
``clk`` insertion, skew at SS  273.7, 42.7 ps 273.7, 42.7 ps clock check (limits 350, 80)
cells added, removed, moved,   0, 0, 0, 0     0, 0, 0, 0     sign-off frozen and goals
resized
nets rerouted                  91             63             ECO stage
synthesized cells              57,684         57,685         sign-off size
============================== ============== ============== ==============================

Hold at FF is on the same path as in release 2.4, from ``s_leaf_tdata[4]`` into
``u_leaf_in.head_data_q[4]``, with the same data and capture clock delays to 0.1 ps. The sign-off
times the input from the clock arrival of a register at the mean: in release 2.4 it took
``u_loader.load_q[86]`` (138.2 ps early arrival at FF) and in release 2.5
``g_power[0].u_power_unit.power_cc_q[51]`` (136.8 ps), so the input's launch moved 1.4 ps earlier.
``signoff run --only slack`` on release 2.4's rebuilt layout read +2.2 ps with ``load_q[86]`` again.
The clock figures of the clock check are release 2.4's at every corner, and no clock net was routed
again. Why the reference register changed was not found.

After the run
-------------

The spare check of this run reported 84 of 109 spare AND2 free after both changes and 92,595 sites
farther than 20 um from a free one (35,369 after release 2.4), the farthest 48.5 um at 141.0, 1.2
um, beside the walker, where the next change is most likely. Each cluster holds one AND2 and one
OR2 against two NAND2, NOR2 and INV. The patch is therefore mapped without AND2 and OR2 (38 gates,
r45), and this layout was not kept.
