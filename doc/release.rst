Seosan-MTB releases
===================

Release 2.0
-----------

Release 2.0 is release 1.1 with three power units instead of two. A state-round slot takes 14
cycles, so the block sustains one compression every 140 cycles and one subtree root every 35,700,
1.5 times the throughput of release 1.x at the same clock. Function, ports, pin edges, layers and
order, port budgets and register map are those of release 1.1, and ID is unchanged. It is laid
out in its own outline by the same flow, and is built by ``make`` and signed off by ``make
signoff`` from commit c609e42 together with releases 1.0 and 1.1, which stay as they were.

Contents
~~~~~~~~

=============================== =================================================================
item                            content
=============================== =================================================================
RTL and testbench               ``eco/slots.patch`` and then ``three_units/power_units.patch``,
                                applied by make to a copy of the tree under
                                ``build/seosan_mtb_three_units/tree``; the testbench runs with
                                ``+power_units=3``
flow                            the scripts of release 1.0, with ``LEVEL=seosan_mtb_three_units``;
                                the outline in ``flow/settings.tcl``
sign-off configuration          ``signoff/seosan_mtb_three_units.toml`` with the locked
                                three-unit limits and the die-area goal
make targets                    ``three_units.mk``: ``three-units-tree``, ``test-unit-count`` and
                                ``three-units-NAME`` for every target NAME of the flow
run records                     ``runs/r18_three_units.rst``, ``runs/r19_three_units_signoff.rst``,
                                ``runs/r20_release.rst``
=============================== =================================================================

Sign-off verdict
~~~~~~~~~~~~~~~~

Run r20, the whole ``make signoff`` of commit c609e42 from a fresh clone with an empty build
folder and ``signoff run ... --release`` for all three configurations, ended with SIGNOFF PASS for
``seosan_mtb_three_units``: 29 checks passed, lock, goals and record among them, and 5 had
nothing to judge, each with its reason. All eight of the project's own checks passed on its
database. In the same run releases 1.0 and 1.1 were rebuilt and passed again with their recorded
figures (``runs/r20_release.rst``). The derivative's first sign-off run r19, on a build of commit
971b15a, recorded the figures that r20 matched, and its final layout was byte-identical.

================================ ==================================
figure                           r20, release 2.0
================================ ==================================
setup slack, func, SS            +22.1 ps
hold slack, FF                   +2.3 ps
``clk`` insertion, skew, SS      260.8 ps, 19.2 ps
``clk_lite`` insertion, skew, SS 287.7 ps, 4.6 ps
compression, root                140 and 35,700 cycles
static IR drop                   0.91%, an estimate
power on the workload, SS        64.1 mW, an estimate
die                              191.376 x 147.69 um
================================ ==================================

Hand-off views
~~~~~~~~~~~~~~

``make three-units-views`` builds the same set of views as release 1.0 from the derivative's
database, under ``build/seosan_mtb_three_units/views``, and ``make three-units-views-check`` reads
them back. *Seosan-MTB integration*, section Release 2.0, gives the outline and pin positions
against release 1.x, the insertion delays per corner and the timing model.

Known limitations
~~~~~~~~~~~~~~~~~

* The limitations of release 1.0 below hold for 2.0 too, with the divider's lead at 214 ps and
  two mutant survivors instead of three, since release 2.0 catches the inverted clock of state
  bank 1.
* Software cannot tell release 2.0 from release 1.x by its registers.
* Hold at FF is +2.3 ps at the leaf-stream inputs, the smallest margin of the three releases.

Release 1.1
-----------

Release 1.1 is release 1.0 with the read-only register SLOTS, which gives the number of occupied
state slots (*Seosan-MTB interface*, section Register map). It was made as an ECO on the final
routed database of release 1.0, as ``make`` rebuilds it, and is built by ``make signoff`` from
commit 3558783 together with release 1.0, which stays as it was.

Contents
~~~~~~~~

=============================== =================================================================
item                            content
=============================== =================================================================
RTL and testbench change        ``eco/slots.patch``, applied by make to a copy of the tree under
                                ``build/seosan_mtb_eco1/tree``
logic of the change             ``eco/slots_logic.sv``, synthesized on its own to 37 cells
ECO stage                       ``eco/slots.tcl``, on release 1.0's final routed database
sign-off configuration          ``signoff/seosan_mtb_eco1.toml`` with the locked limits of 1.0,
                                a ``[frozen]`` table and the ECO's own goals
make targets                    ``eco.mk``: ``eco1``, ``eco1-gds``, ``eco1-views``,
                                ``eco1-own-checks``, ``eco1-equivalence``, ``eco1-signoff``
run records                     ``runs/r16_eco1.rst``, ``runs/r17_release.rst``
=============================== =================================================================

What changed
~~~~~~~~~~~~

The change adds 37 cells and removes, resizes and moves none. It adds no register: the read-data
register and the response flags of release 1.0 take the new values. Every cell and wire that the
change did not touch is where release 1.0 put it, and ports, pins, pin order, outline, clock tree
and placement are frozen against release 1.0 by the sign-off command.

================================ =============================================
figure                           release 1.1
================================ =============================================
cells added, removed             37, 0 (at most 150 added)
cells resized, moved             0, 0 (none may move)
nets routed again                93 by the sign-off count, 89 by the stage
fill cells                       143 removed and 28 added around the new cells
================================ =============================================

Sign-off verdict
~~~~~~~~~~~~~~~~

Run r17, the whole ``make signoff`` of commit 3558783 from a fresh clone with an empty build
folder and ``signoff run ... --release`` for both configurations, ended with SIGNOFF PASS for
``seosan_mtb_eco1``: 30 checks passed, lock, frozen, goals and record among them, and 4 had
nothing to judge, each with its reason. All nine of the project's own checks passed on the ECO
database, and the equivalence checker proved its netlist equal to the patched RTL. In the same run
release 1.0 was rebuilt and passed again with r14's figures (``runs/r17_release.rst``). The
ECO's first sign-off run r16, on a build of commit c0507bb, recorded the figures that r17 matched.

================================ ==================================
figure                           r17, release 1.1
================================ ==================================
setup slack, func, SS            +22.1 ps
hold slack, FF                   +3.7 ps
``clk`` insertion, skew, SS      257.0 ps, 21.5 ps
``clk_lite`` insertion, skew, SS 264.9 ps, 2.2 ps
static IR drop                   0.73%, an estimate
die                              185.058 x 142.83 um, as in 1.0
================================ ==================================

Hand-off views
~~~~~~~~~~~~~~

``make eco1-views`` builds the same set of views as release 1.0 from the ECO database, under
``build/seosan_mtb_eco1/views``. The views check reads them back, and ``make lef-compare`` finds
the LEF abstract equal to release 1.0's in outline, pins and obstructions. *Seosan-MTB
integration*, section Release 1.1, gives the re-measured insertion delays and the ports whose
timing model changed.

Known limitations
~~~~~~~~~~~~~~~~~

* The limitations of release 1.0 below hold for 1.1 too.
* The new logic loads the outputs of ``arready_q``, ``awready_q``, ``core_reset_q``,
  ``lite_reset_q`` and the slot pointers, so several AXI4-Lite and stream outputs leave the block
  up to 21 ps later at SS, and the read address needs up to 98 ps more setup. Every port budget is
  still met.
* The testbench reads SLOTS between node transfers spaced for settled values, so a release of a
  slot one cycle early or late would not be seen. It also takes a SLOTS read and a STATUS read
  launched alike to sample the same cycle (*Seosan-MTB interface* allows any cycle between
  acceptance and response).

Release 1.0
-----------

Release 1.0 is the block ``seosan_mtb`` with two power units, hardened flat on ASAP7 at 889 ps,
as built by ``make signoff`` from commit 3765da4.

Contents
~~~~~~~~

=============================== =================================================================
item                            content
=============================== =================================================================
RTL                             ``rtl/``, frozen at commit 24d133a with the constants select of
                                DR-18 and the SRAM wrappers' test-mode assertion since
testbench and model             ``tb/``, ``model/``, ``tests/``
constraints                     ``constraints/func.sdc``, ``constraints/shift.sdc``
flow                            ``flow/``, from floorplan to the ECO stage, fill and GDS, with the
                                settings by stage
slice-placement script          ``flow/slices.tcl``
sign-off configuration          ``signoff/``, with the specification's limits and no open item
run records                     ``runs/``
=============================== =================================================================

Sign-off verdict
~~~~~~~~~~~~~~~~

Run r14, the whole ``make signoff`` of commit 6cd2875 from a clean checkout, ended with SIGNOFF
PASS: 27 checks passed and 7 had nothing to judge, each with its reason. All eight of the project's
own checks passed. The commits after it up to the release change documents and run records only.
The release run r15 repeated the whole run with the sign-off command's release bars on commit
3765da4, from a fresh clone with an empty build folder: SIGNOFF PASS with 29 checks passed, lock and
record among them, all eight own checks passed, and every figure equal to r14's.

================================ ==================================
figure                           r14
================================ ==================================
setup slack, func, SS            +22.1 ps
hold slack, FF                   +3.7 ps
``clk`` insertion, skew, SS      257.0 ps, 21.5 ps
``clk_lite`` insertion, skew, SS 264.6 ps, 2.2 ps
static IR drop                   0.73%, an estimate
SLVT share                       14.76%
starting utilization             48.33%
die                              185.058 x 142.83 um
================================ ==================================

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds the GDS, the LEF abstract, both netlists, Liberty and SPEF at SS, TT and FF and
the SDC of both modes from the final routed database, and ``make views-check`` reads each back and
compares the timing model with the routed netlist. *Seosan-MTB integration* lists the views, the
pin map, the insertion delay per corner and what the top must allow for.

Known limitations
~~~~~~~~~~~~~~~~~

* The platform's SRAM views are typical only and it ships no SRAM layout. Figures through the
  macros, power and IR are estimates, and DRC and LVS take the macros as black boxes.
* The ``clk_lite`` divider captures ``clk_lite_phase`` about 209 ps before the mean clock arrival at
  SS, by design. The top times that input to the divider's own arrival.
* The timing model's clock-to-output arcs carry no derate, and its input constraints are up to
  24.7 ps pessimistic on about 170 inputs.
* Three mutants survive the mutant check, above its bars, and none can be seen at the ports.
* Flat timing at the top and the top router's access to the block's pins were not tried.
