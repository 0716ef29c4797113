# Seosan-MTB

Seosan-MTB is one slice of a proof-generation accelerator's Merkle tree builder. It takes 256-leaf
subtrees of 256-bit leaf digests on an AXI4-Stream port, compresses every pair with a Griffin
permutation over the integers modulo 2^31 - 1 (sixteen 31-bit words, ten rounds), and streams all
255 nodes of each subtree, tagged with subtree, level and index, on a second AXI4-Stream port. An
AXI4-Lite register file on a divided clock starts the engine and loads the constants. The block is
hardened flat on ASAP7 with seven SRAM macros. The newest release, 2.2, is release 2.1 closed at
1.2 GHz (833 ps) for the chip's fast bin. It has the same function, throughput in cycles and
ports, with three power units that sustain one compression every 140 cycles (116.6 ns) and one
subtree root every 35,700 (29.74 us), and draws 43.77 mW on the workload at SS (run r31). Copies
of two wide control registers, one for each word of the mixing layer, and synthesis and repairs at
the new clock close the 23.4 ps that release 2.1 missed at 833 ps (run r28).

![placement of the routed layout of release 2.2, routing hidden, with the seven SRAM macros, the 31 bit bands and the ports marked][layout]

[layout]: doc/layout_fast.png

Release 2.2 as routed, with routing, power and the other standard cells hidden: level-buffer pairs
(north) and state banks (south) in the west and east macro columns, the cell-free channel between
them hatched, the constants memory at the north, and the 31 bit bands (bit 0 at the south). Their
sliced registers form 22 columns, in two colours for odd and even bits, three of them for the power
units' multipliers beside words 0 to 7. Ports are on the west (leaf stream), east (nodes) and
north (clock, AXI4-Lite and scan) edges. The 138 clock gates are among the hidden cells.

## Targets and results

Every figure below comes from run r31, the whole sign-off of release 2.2's final layout with
`--record`, and the project's own checks on the same database (`runs/r31_fast_signoff.rst`). Run
r32, the whole `make signoff` of commit 75aa3d0 from a fresh clone with an empty build folder and
the sign-off command's release bars, rebuilt the byte-identical layout and repeated every figure
(`runs/r32_release.rst`).

| target | specification | release 2.2 | run | source |
|---|---|---|---|---|
| clock | 833 ps (1.2 GHz), both modes met | setup +26.1 ps at SS, hold +2.6 ps at FF | r31 | sign-off slack |
| `clk` insertion delay and skew at SS | at most 350 ps, within 80 ps | 271.8 ps, 26.0 ps over the 10,339 registers and SRAMs | r31 | `make fast-clock-check` |
| `clk_lite` insertion delay and skew at SS | at most 420 ps, within 80 ps | 284.5 ps, 10.1 ps over its 83 registers | r31 | `make fast-clock-check` |
| starting utilization | 48% | 47.82% at the floorplan of its derived outline, 56.86% routed | r31 | `make fast-utilization-check` |
| SLVT share | at most 28% of cells | 9.02% | r31 | `make fast-slvt-check` |
| static IR drop | within 3% per rail | 0.80% (5.0 mV), an estimate on typical-only SRAM views | r31 | sign-off ir |
| sliced registers in their bands | all, in the routed database | all 1,860 (1,877 band-check items passed) | r31 | `make fast-band-check` |
| scan chains | 16, balanced within 5% | 16 of 651 flops, each shifts | r31 | `make fast-scan-check` |
| routing | M1 to M7, no violation | 0 router and DRC violations, global route without overflow | r31 | sign-off routing and drc, the flow's global route |
| compression interval | at most 140 cycles | 140 cycles | r31 | bench workload |
| root interval | at most 36,000 cycles | 35,700 cycles | r31 | bench workload |
| clock gates | | 138, every enable known after reset | r31 | `make fast-xcheck` |
| cells | size bar 195,000 | 57,418 standard cells and 7 SRAMs synthesized, 66,104 placed with tree and repair buffers | r31 | sign-off size and placement |
| outline | 1.3:1 from its netlist at 48% | die 188.190 x 145.26 um (27,336.5 um^2), core 186.03 x 143.1 um | r31 | sign-off placement |
| mutants caught | the sign-off command's bars | 28 of 30, 20 of 20 in control logic | r31 | sign-off mutants |
| power | at most 44.85 mW on the workload at SS | 43.77 mW, an estimate | r31 | sign-off power |

## Releases

*Seosan-MTB releases* gives each release's contents, verdict, figures, views and limitations.

* 2.2, commit 75aa3d0, runs r28 to r32, SIGNOFF PASS. Release 2.1 at 1.2 GHz (833 ps), with
  copies of the walker's commit and the mixing layer's constant mask for each word, in its own
  outline derived from its netlist (r29).
* 2.1, commit 5541fe6, runs r21 to r27, SIGNOFF PASS, like all releases below at 1.125 GHz (889 ps). Release 2.0 with its power recovered by clock gates on the seven SRAMs
  and on 120 register words and by leakage recovery after routing, in its own outline derived from
  its smaller netlist (r22).
* 2.0, commit c609e42, runs r19 and r20, SIGNOFF PASS. Release 1.1 with three power units instead
  of two, in its own outline derived from its first synthesis (r18).
* 1.1, commit 3558783, runs r16 and r17, SIGNOFF PASS. The read-only register SLOTS at 0x018 with
  the number of occupied state slots, made as an ECO of 37 cells on release 1.0's routed layout.
* 1.0, commit 3765da4, runs r14 and r15, SIGNOFF PASS. The block with two power units.

## Open

* Three mutants survive in release 1.x (27 of 30 caught, 20 of 20 in control logic, above the
  bars) and the same two in releases 2.0, 2.1 and 2.2, which catch the inverted clock of state
  bank 1 (28 of 30, r27 and r31). None can be seen at the ports, and the testbench notes, section
  Mutant survivors, give each reason. The testbench is locked for releases 2.0 to 2.2, so no test
  was added for them.
* The SRAM views are typical only and the platform has no SRAM layout, so power and figures through
  the macros are estimates and DRC and LVS take the macros as black boxes. Most of release 2.1's
  saving is the clock power that these views charge at the SRAM clock pins.
* The RTL of release 1.0 synthesizes to 58,216 standard cells against about 50,000 planned,
  because of the mixing layer (`runs/r01_first_synthesis.rst`).
* Hold at FF is +2.6 ps in release 2.2, inside the block (r31), +3.8 ps in release 2.1 and
  +2.3 ps in release 2.0 on leaf-stream inputs, against +3.7 ps in release 1.x; inside release 2.1
  it is +3.9 ps (r26). Flat timing at a top, which can read hold inside a block a few picoseconds
  worse, was not run (*Seosan-MTB integration*, sections Release 2.2 and Release 2.1). The timing
  model of each release differs from the others' on every port, and the pins of releases 2.1 and
  2.2 moved with their smaller outlines (*Seosan-MTB integration*), so a top that carries several
  releases times each with its own views.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs eight steps in three lanes side by side, each step with its own log under `build/ci/`:

| lane | steps | levels |
|---|---|---|
| 1 | `ci-model`, `ci-flow`, `ci-early`, `ci-three-units` | model, release 1.0, release 2.0 |
| 2 | `ci-function`, `ci-eco1` | release 1.0, release 1.1 |
| 3 | `ci-low-power`, `ci-fast` | release 2.1, release 2.2 |

Every level gets the sign-off command's lock, design and bench checks, because each has its own
RTL or patch. Releases 1.0 and 1.1 also get its mutant check, and release 1.0 its coverage. Releases
1.0, 2.0, 2.1 and 2.2 each synthesize their own netlist, so each gets the flow through global
placement with the floorplan and scan check and its broken cases, the equivalence proof of its
placed netlist and the early sign-off. Release 1.1 is an ECO on release 1.0's routed layout and has
no placement of its own to check. `make test-unit-count` runs in release 2.0's step, where the band
and floorplan checks, told three units, must fail on release 1.0's two-unit placement. Lane 1 keeps
release 1.0's flow ahead of the steps that read its placement. No step was moved out of CI for
release 2.2. On commit 75aa3d0, in a clean clone with an empty home folder and beside a whole
sign-off run, `.ci/run` passed all eight steps in 11 minutes (645 s). Lane 3 was the longest, with
339 s for release 2.1 and 306 s for release 2.2.

`make` builds the layout through the GDS from the committed files, with the floorplan and clock
checks and the equivalence proof, and `make views` writes the hand-off views. `make signoff`
builds everything from a clean checkout and runs the sign-off command and the project's own checks
for releases 1.0, 1.1, 2.0, 2.1 and then 2.2 (`SIGNOFF_OPTIONS=--record` renews
`runs/signoff.csv`). Targets `eco1` and `eco1-NAME` run on release 1.1 (`eco.mk`),
`three-units-NAME`, such as `make three-units-gds`, on release 2.0 (`three_units.mk`),
`low-power-NAME` on release 2.1 (`low_power.mk`) and `fast-NAME` on release 2.2 (`fast.mk`). Each layout stage reruns only when the content of its inputs changes.

The sign-off is the machine's `signoff` command, configured in `signoff/`. The team's synthesis,
layout, simulation and equivalence tools are named in `tools/README.rst`, with their versions and
the step each one runs. The open tools used are Verilator, OpenROAD, Yosys and KLayout. `build/`
is a link to a folder under `/var/cache`, kept out of the repository.
