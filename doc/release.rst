Seosan-MTB release 1.0
======================

Release 1.0 is the block ``seosan_mtb`` with two power units, hardened flat on ASAP7 at 889 ps,
as built by ``make signoff`` from commit 3765da4.

Contents
--------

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
----------------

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
--------------

``make views`` builds the GDS, the LEF abstract, both netlists, Liberty and SPEF at SS, TT and FF and
the SDC of both modes from the final routed database, and ``make views-check`` reads each back and
compares the timing model with the routed netlist. *Seosan-MTB integration* lists the views, the
pin map, the insertion delay per corner and what the top must allow for.

Known limitations
-----------------

* The platform's SRAM views are typical only and it ships no SRAM layout. Figures through the
  macros, power and IR are estimates, and DRC and LVS take the macros as black boxes.
* The ``clk_lite`` divider captures ``clk_lite_phase`` about 209 ps before the mean clock arrival at
  SS, by design. The top times that input to the divider's own arrival.
* The timing model's clock-to-output arcs carry no derate, and its input constraints are up to
  24.7 ps pessimistic on about 170 inputs.
* Three mutants survive the mutant check, above its bars, and none can be seen at the ports.
* Flat timing at the top and the top router's access to the block's pins were not tried.
