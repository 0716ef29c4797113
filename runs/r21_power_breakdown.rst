r21 Release 2.0, power breakdown of the sign-off database
=========================================================

``make three-units-power-breakdown`` read the sign-off command's folder of release 2.0
(``build/signoff/seosan_mtb_three_units``, the database of commit c609e42, whose figures equal r19's
and r20's) and its routed netlist. It first ran the locked testbench's workload
(``+test=workload +power_units=3``) on the patched copy of the RTL in the simulator, with
``scripts/load_duty_monitor.sv`` bound into the clock gates, the power units, the lane, the constants
store and the SRAM wrappers. The run passed with 140 cycles per compression and 35,700 per root in
243,641 cycles, the same length as the sign-off's activity run. ``scripts/power_breakdown.py`` then
read the report, the per-instance power table, the annotated activity, the SRAMs' Liberty views and
the netlist, and wrote ``build/seosan_mtb_three_units/reports/power_breakdown.txt``. Scripts and
monitor are those of commit 25c193d. The whole target took 10 seconds. Nothing was built, timed or
signed off. This is the breakdown that findings DR-27, DR-30 and DR-32 of the design review ask for.

Where the power goes
--------------------

The report's figures are 64.14 mW in all: 35.44 mW internal, 10.89 mW switching, 1.81 mW leakage,
or by group 4.02 mW clock, 9.56 mW sequential, 12.15 mW combinational and 38.41 mW macro. The
per-instance table holds 48.14 mW, and ``power_mw`` adds the fixed 2.5, 2.5 and 1.0 mW per SRAM of the
limits on top:

::

   instances.tsv holds 48.14 mW, of which 22.41 mW in the 7 SRAMs' Liberty views. power_mw adds
   16.00 mW of fixed SRAM power, so the SRAMs draw 38.41 mW and the standard cells, clock tree and
   wires 25.73 mW.

The power recovery planned for release 2.1 took the SRAMs as the fixed 16.0 mW of the
specification's IR budget and the cells, clock tree and wires as 48.1 mW, so that the 6.45 mW
between 64.14 mW and the goal of 57.69 mW looked like 13.3% of what the cells draw. That premise
does not hold. In the sign-off the SRAMs draw 38.41 mW and the cells 25.73 mW, so the same 6.45 mW
is 25.1% of the cells. Each SRAM's Liberty view charges
1.345 pJ for every transition on its clock pin whether ``ce_in`` is asserted or not, which is
3.03 mW a macro and 21.18 mW for the seven, all on the ungated clock.

A cell without a name went to the units whose register D pins, gate enables, SRAM inputs or output
ports its output reaches through logic, and to scan pins only where it reaches nothing else. The
1,831 cells that reach several units were split equally between them.

=================================== ======== =====================================================
part                                mW       notes
=================================== ======== =====================================================
SRAM Liberty views                  22.41    clock pins 21.18, leakage 0.90
SRAM fixed power (limits)           16.00    2.5 per 256x128 and 64x256, 1.0 for the 256x32
power units 0, 1, 2                 7.93     2.61, 2.67, 2.65
quadratic lane                      6.32
mixing layer                        2.30
constants store                     0.67
state store, tree walker            0.58     0.31 and 0.28, on the ungated clock
loader, streams, register file      0.17     their gates open 0.5% to 2.4% of cycles
cells at SRAM pins and the rest     0.24     0.22 at SRAM pins
clock tree (436 ``clkbuf`` cells)   3.98
other repair buffers (9,063)        3.48     1.11 lane, 1.58 power units, 0.50 mixing layer
hold buffers (2,164)                0.06
total                               64.14
=================================== ======== =====================================================

Clock gates and load duty
-------------------------

The netlist holds eleven gates, one a unit and two in the constants store, as release 2.0 was
built. The monitor's duty and the static probability of ``ENA`` in the sign-off's activity agree
to 0.03 points:

=============================== ========= ======= ========== ============
gate                            registers duty    tree (mW)  groups
=============================== ========= ======= ========== ============
power unit 0                    1,196     97.24%  0.58       measured
power unit 1                    1,196     96.37%  0.55       measured
power unit 2                    1,196     96.38%  0.52       measured
quadratic lane                  1,926     95.68%  1.03       measured
constants staging               496       85.79%  0.28       measured
mixing layer                    1,246     21.11%  0.15       not measured
loader                          753       2.38%   0.01       not measured
node stream                     534       2.04%   0.01       not measured
leaf stream                     518       1.03%   0.00       not measured
register file (``clk_lite``)    82        0.50%   0.00       not measured
constants preload               620       0.01%   0.00       not measured
=============================== ========= ======= ========== ============

A register can hold behind an open gate in at most its gate's duty, so the groups behind the
mixing layer, streams, loader, register file and preload have at most 21% of cycles left to save,
and no new gate is proposed there. The 622 registers of the state store, tree walker, constants
store and clock and reset units sit on the ungated clock. The groups behind the three busy gates
load as follows, as shares of all cycles:

=============================================== ========= ======= =================
group                                           registers loads   holds, gate open
=============================================== ========= ======= =================
accumulator of a thread                         31        20.4%   76.0% to 76.8%
x0, x1, power_low of a thread                   31 each   1.13%   95.2% to 96.1%
power_cc, result (y0 and y1) of a thread        31, 62    0.57%   95.8% to 96.7%
lane state word (``write_word``)                31        6.80%   88.88%
lane capture words x_q, y0_q, y1_q (start)      496       6.80%   88.88%
constants staging word                          31        6.12%   79.67%
constants first words                           62        6.12%   79.67%
=============================================== ========= ======= =================

Each thread of a power unit loads alike, and the three units differ only by their gates' duty. The
SRAMs' ``ce_in`` is asserted in 0.91% of cycles on level-buffer pair 0, 0.45% on pair 1, 16.32%
and 15.64% on the state banks and 85.76% on the constants memory, the same to 0.01 points in the
activity.

Hold buffers
------------

Each run of hold buffers was followed forward through logic to the pins it reaches and back to the
ports and registers that feed it:

::

   cause         chains  direct  buffers  power
   scan hop       1,465   1,465    1,528  0.053
   leaf port        257     155      394  0.001
   other ports       43      41       45  0.000
   SRAM input        52      10      196  0.001
   other D pins       1       1        1  0.000
   total          1,818   1,672    2,164  0.056

   scan hops with hold buffers: across gates 1,423, from a scan port 14, on the ungated clock 20, under one gate 8
   all scan hops: 3,222 of the 10,385 scan inputs are fed from registers behind another gate

The 257 leaf-port chains end in the leaf stream's head and skid registers. The other ports are
almost all AXI4-Lite inputs, with one chain each from ``rst_n`` and ``s_axil_aresetn``. Ten chains
drive an SRAM pin directly, as r19 counted, and 42 more reach SRAM inputs through logic. Of the
1,465 hold-buffered scan hops, 1,423 cross from one gate's registers to another's, which supports
the cause given in DR-30. Hold buffers draw 0.06 mW, so they matter for timing and area, not power.
The other repair buffers (``rebuffer``, ``remap``, ``input``, ``output`` and ``load_slew`` cells) draw
3.48 mW.

Estimates for release 2.1
-------------------------

A fit over the 10,184 SDFHx1 LVT registers gives 0.475 fJ of internal energy per clock-pin
transition, 1.07 uW for a register clocked every cycle. The clock tree behind the busy gates
spends 0.22 to 0.29 fJ per register and gated transition, and a fit over the eleven gates gives
0.24 fJ per CLK and 0.78 fJ per GCLK transition. Each new gate takes one monitored group, saves
the group's clock pins and its share of the tree in the cycles that the group holds, and is
charged as one more register on its parent's tree. A group with one data source also loses its
hold multiplexer (0.04 mW in all). Vt recovery is bounded by one step on every SLVT and LVT cell but
registers and clock cells (0.49 mW SLVT, 0.09 mW LVT leakage, six times less after a step).

=========================================================== ===== ============== =============
measure                                                     gates saved (mW)     after (mW)
=========================================================== ===== ============== =============
release 2.0 (r20)                                                                64.14
clock gates on the SRAM clock pins by their ce              7     17.53          46.61
thread registers of the power units, one gate a group       72    2.54           44.07
lane state words, one gate a word                           16    0.46           43.61
lane capture words                                          1     0.48           43.13
constants staging words and first words                     15    0.41           42.73
Vt recovery after routing, bound                                  0.48           42.25
clock tree behind the new register gates                          1.90           40.34
=========================================================== ===== ============== =============

::

   all measures: 64.14 mW less 23.79 mW leaves 40.34 mW against the goal of 57.69 mW, which meets it
   the SRAM gates alone: 64.14 mW less 17.53 mW leaves 46.61 mW against the goal of 57.69 mW, which meets it
   all but the SRAM gates: 64.14 mW less 6.26 mW leaves 57.87 mW against the goal of 57.69 mW, which misses it by 0.18 mW

The gates on the SRAM clock pins meet the goal alone, with 11.1 mW to spare. The other measures
fall 0.18 mW short without them, and by more in fact, since the leakage line is a bound. A gate per
capture word and per first word instead of one a group adds 16 gates and about 0.02 mW. The SRAM
figures rest on the abstract, typical-only Liberty views of the macros and are estimates. The
behavioural models update ``rd_out`` only on an access, so a clock gated by ``ce_in`` leaves the
function unchanged. The state banks' ``ce_in`` comes from a register, while the level buffers' and
the constants memory's are decoded in logic, and these enables must meet the gate's setup at its
earlier clock (DR-33).

Check of the script
-------------------

``make three-units-test-power-breakdown`` gave the script a copy of the sign-off folder whose power
table was cut after 1,000,000 bytes. It stopped with exit code 1:

::

   error: build/checks/seosan_mtb_three_units/load_duty/cut/power/instances.tsv:19556: the last line is cut off

By hand, a table cut at a line end, a missing table, an activity file without its closing loop, a
netlist cut off before ``endmodule``, a monitor log without one SRAM or one register group and a
failing bench run each stopped it the same way.

Not run here: any layout, timing or sign-off of release 2.1. The slack of each cell is not known,
so the leakage bound counts every eligible cell. The tree estimate scales the tree behind each busy
gate with its registers and leaves the branch to each new gate at one register, and glitches are
left out, as in the sign-off.
