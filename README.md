# Seosan-MTB

Seosan-MTB is one slice of a proof-generation accelerator's Merkle tree builder. It takes 256-leaf
subtrees of 256-bit leaf digests on an AXI4-Stream port, compresses every pair with a Griffin
permutation over the integers modulo 2^31 - 1 (sixteen 31-bit words, ten rounds), and streams all
255 nodes of each subtree, tagged with subtree, level and index, on a second AXI4-Stream port. An
AXI4-Lite register file on a divided clock starts the engine and loads the constants. The block is
hardened flat on ASAP7 at 1.125 GHz (889 ps) with seven SRAM macros. The newest release, 2.1, is
release 2.0 with its power recovered. It has the same function and throughput, with three power
units that sustain one compression every 140 cycles and one subtree root every 35,700 (1.5 times
release 1.x at the same clock), and draws 41.75 mW on the workload at SS (run r27) where release 2.0
draws 64.1 mW. Clock gates on the SRAMs and on the register words that hold while their unit runs,
and a leakage recovery stage after routing, make the difference.

![placement of the routed layout of release 2.1, routing hidden, with the seven SRAM macros, the 31 bit bands and the ports marked][layout]

[layout]: doc/layout_low_power.png

Release 2.1 as routed, with routing, power and the other standard cells hidden: level-buffer pairs
(north) and state banks (south) in the west and east macro columns, the cell-free channel between
them hatched, the constants memory at the north, and the 31 bit bands (bit 0 at the south). Their
sliced registers form 22 columns, in two colours for odd and even bits, three of them for the power
units' multipliers beside words 0 to 7. Ports are on the west (leaf stream), east (nodes) and
north (clock, AXI4-Lite and scan) edges. The 138 clock gates are among the hidden cells, each
placed at the centre of the clock pins that it drives.

## Targets and results

Every figure below comes from run r27, the whole `make signoff` of commit 5541fe6 from a fresh
clone with an empty build folder and the sign-off command's release bars (`runs/r27_release.rst`).
It equals r26, which recorded release 2.1's figures on the same, byte-identical layout.

| target | specification | release 2.1 | run | source |
|---|---|---|---|---|
| clock | 889 ps (1.125 GHz), both modes met | setup +29.2 ps at SS, hold +3.8 ps at FF | r27 | sign-off slack |
| `clk` insertion delay and skew at SS | at most 350 ps, within 80 ps | 275.1 ps, 29.9 ps over the 10,308 registers and SRAMs | r27 | `make low-power-clock-check` |
| `clk_lite` insertion delay and skew at SS | at most 420 ps, within 80 ps | 280.4 ps, 5.0 ps over its 83 registers | r27 | `make low-power-clock-check` |
| starting utilization | 48% | 47.72% at the floorplan of its derived outline, 56.51% routed | r27 | `make low-power-utilization-check` |
| SLVT share | at most 28% of cells | 6.86% | r27 | `make low-power-slvt-check` |
| static IR drop | within 3% per rail | 0.78% (4.9 mV), an estimate on typical-only SRAM views | r27 | sign-off ir |
| sliced registers in their bands | all, in the routed database | all 1,860 (1,877 band-check items passed) | r27 | `make low-power-band-check` |
| scan chains | 16, balanced within 5% | 16 of 649 to 650 flops, each shifts | r27 | `make low-power-scan-check` |
| routing | M1 to M7, no violation | 0 router and DRC violations, global route without overflow | r27 | sign-off routing and drc, the flow's global route |
| compression interval | at most 140 cycles | 140 cycles | r27 | bench workload |
| root interval | at most 36,000 cycles | 35,700 cycles | r27 | bench workload |
| clock gates | | 138, every enable known after reset | r27 | `make low-power-xcheck` |
| cells | size bar 195,000 | 58,388 standard cells and 7 SRAMs synthesized, 66,285 placed with tree and repair buffers | r27 | sign-off size and placement |
| outline | 1.3:1 from its netlist at 48% | die 188.568 x 145.53 um (27,442.3 um^2), core 186.408 x 143.37 um | r27 | sign-off placement |
| mutants caught | the sign-off command's bars | 28 of 30, 20 of 20 in control logic | r27 | sign-off mutants |
| power | at most 57.69 mW on the workload at SS | 41.75 mW, an estimate | r27 | sign-off power |

## Releases

*Seosan-MTB releases* gives each release's contents, verdict, figures, views and limitations.

* 2.1, commit 5541fe6, runs r21 to r27, SIGNOFF PASS. Release 2.0 with its power recovered by clock gates on the seven SRAMs
  and on 120 register words and by leakage recovery after routing, in its own outline derived from
  its smaller netlist (r22).
* 2.0, commit c609e42, runs r19 and r20, SIGNOFF PASS. Release 1.1 with three power units instead
  of two, in its own outline derived from its first synthesis (r18).
* 1.1, commit 3558783, runs r16 and r17, SIGNOFF PASS. The read-only register SLOTS at 0x018 with
  the number of occupied state slots, made as an ECO of 37 cells on release 1.0's routed layout.
* 1.0, commit 3765da4, runs r14 and r15, SIGNOFF PASS. The block with two power units.

## Open

* Three mutants survive in release 1.x (27 of 30 caught, 20 of 20 in control logic, above the
  bars) and two in releases 2.0 and 2.1, which catch the inverted clock of state bank 1 (28 of 30,
  r27). None can be seen at the ports, and the testbench notes, section Mutant
  survivors, give each reason. The testbench is locked for releases 2.0 and 2.1, so no test was
  added for them.
* The SRAM views are typical only and the platform has no SRAM layout, so power and figures through
  the macros are estimates and DRC and LVS take the macros as black boxes. Most of release 2.1's
  saving is the clock power that these views charge at the SRAM clock pins.
* The RTL of release 1.0 synthesizes to 58,216 standard cells against about 50,000 planned,
  because of the mixing layer (`runs/r01_first_synthesis.rst`).
* Hold at FF is +3.8 ps in release 2.1 and +2.3 ps in release 2.0, on leaf-stream inputs, against
  +3.7 ps in release 1.x; inside release 2.1 it is +3.9 ps (r26). Flat timing at a top, which can
  read hold inside a block a few picoseconds worse, was not run (*Seosan-MTB integration*, section
  Release 2.1). The timing model of each release differs from the others' on every port,
  and release 2.1's pins moved with its smaller outline (*Seosan-MTB integration*), so a top that
  carries several releases times each with its own views.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the model's self-test and case check, and the sign-off command's lock, design and bench
checks on every release and its mutant check on releases 1.0 and 1.1. On releases 1.0, 2.0 and 2.1
it runs the flow through global placement with the floorplan and scan check and its broken cases,
the equivalence proof of the placed netlist against the RTL and the early sign-off. It also runs
`make test-unit-count`, in which the band and floorplan checks, told three units, must fail on
release 1.0's two-unit placement. On commit aae9d2c it took 21 minutes in a clean clone with an
empty home folder, with all seven steps passing. Release 2.1's step adds about 7 minutes to the
14 that it took before (a1cff6d); the four levels share no step, since each has its own netlist.

`make` builds the layout through the GDS from the committed files, with the floorplan and clock
checks and the equivalence proof, and `make views` writes the hand-off views. `make signoff`
builds everything from a clean checkout and runs the sign-off command and the project's own checks
for releases 1.0, 1.1, 2.0 and then 2.1 (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`).
Targets `eco1` and `eco1-NAME` run on release 1.1 (`eco.mk`), `three-units-NAME`, such as `make
three-units-gds`, on release 2.0 (`three_units.mk`), and `low-power-NAME` on release 2.1
(`low_power.mk`). Each layout stage reruns only when the content of its inputs changes.

The sign-off is the machine's `signoff` command, configured in `signoff/`. The team's synthesis,
layout, simulation and equivalence tools are named in `tools/README.rst`, with their versions and
the step each one runs. The open tools used are Verilator, OpenROAD, Yosys and KLayout. `build/`
is a link to a folder under `/var/cache`, kept out of the repository.
