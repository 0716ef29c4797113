# Seosan-MTB

Seosan-MTB is one slice of a proof-generation accelerator's Merkle tree builder. It takes 256-leaf
subtrees of 256-bit leaf digests on an AXI4-Stream port, compresses every pair with a Griffin
permutation over the integers modulo 2^31 - 1 (sixteen 31-bit words, ten rounds), and streams all
255 nodes of each subtree, tagged with subtree, level and index, on a second AXI4-Stream port. An
AXI4-Lite register file on a divided clock starts the engine and loads the constants. The block is
hardened flat on ASAP7 with seven SRAM macros. The newest release, 2.5, is release 2.4 changed in
its metal and via layers alone: each of the tree walker's two counts of compressions in flight
gains a fifth bit, built from 40 of the spare cells that release 2.4 leaves free, so an aborted
subtree frees its level-buffer half only once nothing of it is in flight. Releases 1.0 to 2.4 count
in four bits, which wrap at 16, and after an abort while the subtree holds all 15 channels they send
wrong nodes under the next subtree's tag (*Seosan-MTB releases*, section Release 2.5). Every cell,
the clock tree, the outline, the pins and the power grid are release 2.4's, so a top takes release
2.5 in place of release 2.4 at the same pins with every view replaced. Its registers, clocks (833
ps), throughput (one compression every 140 cycles and one subtree root every 35,700) and power
(44.72 mW on the workload at SS, run r45) are release 2.4's.

![placement of the routed layout of release 2.5, routing hidden, with the seven SRAM macros, the 31 bit bands, the spare clusters, the spares that ECOs 2 and 3 use and the ports marked][layout]

[layout]: doc/layout_eco3.png

Release 2.5 as routed, with routing, power and the other standard cells hidden: level-buffer pairs
(north) and state banks (south) in the west and east macro columns, the channel between them
hatched, the constants memory at the north, and the 31 bit bands (bit 0 at the south) with their
sliced registers in two colours. The channel carries the stream wires to the ports beside it, and a
soft blockage keeps global placement out of it. Taps, spare clusters, clock buffers and repair
buffers still stand in it (39 and 63 spare cells in the west and east channel), because the spare
grid covers every standard-cell row outside the halos and the channel between the columns, and later
steps place their cells where there is room. The spare clusters stand on a 15 um grid over the
standard-cell area, closer over the tree walker (south, right of centre), the node stream (east
edge) and the register file (north, left of centre), with free flops and gates in two further
colours. The 40 spares that ECO 3 uses stand in red beside the walker at the south, the 55 that
ECO 2 uses in blue between the register file and the state store's pointers at the north. Ports are
on the west (leaf stream), east (nodes) and north (clock, AXI4-Lite and scan) edges.

## Targets and results

Every figure below comes from run r45, the whole sign-off of release 2.5's final layout (built by
the flow of commit 55c23c9 from release 2.4's routed database) with `--record`, and the project's
own checks on the same database (`runs/r45_eco3_signoff.rst`). Run r46, the whole `make signoff`
of all eight levels with the release bars in a fresh clone of commit 29d880c, measured every
recorded figure again and rebuilt release 2.5's final DEF byte for byte (`runs/r46_release.rst`).

| target | specification | release 2.5 | run | source |
|---|---|---|---|---|
| clock | 833 ps (1.2 GHz), both modes met | setup +9.4 ps at SS (release 2.4's PEAK path), hold +1.9 ps at FF (leaf-stream input in `shift`, +2.3 ps in `func`) | r45 | sign-off slack |
| subtree half | freed once an aborted subtree has nothing in flight | the `framing` run's three subtrees aborted while they hold all 15 channels pass on the patched RTL and on both netlists; on release 2.4's RTL the run fails | r45 | sign-off bench and gatesim |
| metal-only change | every cell, fill cell and tree cell in its place, outline and pins as release 2.4's | 0 cells added, removed, moved or resized, 65 nets rerouted; M2 to M7 and V1 to V6 changed (6 nets on M6, 1 on M7) | r45 | sign-off frozen and goals, `scripts/def_layers.py` |
| change budget | at most 2 registers and 48 gates, every one a spare that release 2.4 leaves free, no AND2 or OR2 | 2 spare flops and 38 spare gates, no hold buffer | r45 | `make eco3-map-check`, `make eco3-spare-check` |
| `clk` insertion delay and skew at SS | at most 350 ps, within 80 ps over every sink | 273.7 ps, 42.7 ps over 10,547 sinks | r45 | `make eco3-clock-check` |
| `clk_lite` insertion delay and skew at SS | at most 420 ps, within 80 ps | 321.6 ps, 2.8 ps over 93 sinks | r45 | `make eco3-clock-check` |
| outline, pins, macros | release 2.4's | die 188.190 x 145.26 um, abstract and SDC files as release 2.4's | r45 | sign-off frozen, `make eco3-lef-compare` |
| starting utilization | 48% | 47.82% at release 2.3's floorplan, 59.03% routed | r45 | `make eco3-utilization-check` |
| SLVT share | at most 28% of cells | 9.96% | r45 | `make eco3-slvt-check` |
| static IR drop | within 3% per rail | 0.81% (5.1 mV), an estimate on typical-only SRAM views | r45 | sign-off ir |
| sliced registers in their bands | all, in the routed database | all 1,860 (1,877 band-check items passed) | r45 | `make eco3-band-check` |
| scan chains | 16, balanced within 5%, used spares counted | 16 of 664 or 665 flops, each shifts, the fifth-bit flops on chain 11 | r45 | `make eco3-scan-check` |
| routing | M1 to M7, no violation | 0 router and DRC violations | r45 | sign-off routing and drc |
| compression interval | at most 140 cycles | 140 cycles | r45 | bench workload |
| root interval | at most 36,000 cycles | 35,700 cycles | r45 | bench workload |
| four-state | no control output unknown after reset | 152 items | r45 | `make eco3-xcheck` |
| equivalence | final netlist with the patched RTL | proved in two steps, through the patched tree's synthesis | r45 | `make eco3-equivalence` |
| cells | size bar 130,000 | 57,685 standard cells and 7 SRAMs in the patched tree's synthesis, 69,310 placed | r45 | sign-off size, SLVT check |
| mutants caught | the sign-off command's bars | 28 of 30, 20 of 20 in control logic | r45 | sign-off mutants |
| power | at most 44.85 mW on the workload at SS | 44.72 mW, an estimate | r45 | sign-off power |

## Releases

*Seosan-MTB releases* gives each release's contents, verdict, figures, views and limitations.
Releases 1.0 to 2.4 carry the fault of the walker's four-bit counts of compressions in flight, which
release 2.5 mends.

* 2.5, commit 55c23c9, runs r44 to r47, SIGNOFF PASS with the release bars (r46, all eight levels
  from a fresh clone), and SIGNOFF PASS again with the testbench's core-access monitor, added after
  the release (r47). Release 2.4 with a fifth bit in each of
  the walker's counts of compressions in flight, made in its metal and via layers from 40 of the
  spare cells that it leaves free, with every view replaced.
* 2.4, commit 44f35c5, runs r37 to r43, SIGNOFF PASS with the release bars (r41, r42 with all
  seven levels from a fresh clone, and r43 after a change to its map script that left the map as
  it was). Release 2.3 with PEAK in SLOTS, made in its metal and via layers from 55 of its spare
  cells, with every view replaced.
* 2.3, commit 0a32f65, runs r33 to r36, SIGNOFF PASS. Release 2.2 with 109 clusters of spare
  cells in its base layers, at release 2.2's outline, pins and macros, with its own tree and views.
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

* Releases 2.4 and 2.5 were meant to leave M6, M7 and the vias up to them as release 2.3 has them,
  so that fewer masks change. The flow guides the touched nets below M6, but the detailed router
  still put wires on M6 and M7 (30 and 7 nets in release 2.4, 6 and 1 in release 2.5), and with M5
  as its top layer it routes anew every net with wire above it (r37). Every metal layer from M2 to
  M7 and every via layer from V1 to V6 changed in both (r39, r45).
* The setup margin of releases 2.4 and 2.5 at SS is +9.4 ps, the smallest of the block, on the paths from the slot
  count through the PEAK comparison into the read-data register. The count comes late from the
  state store's subtractor, and the spares of the change stand up to 30 um apart. Annealing on wire
  length left those paths 46 ps short in the layout tool's timing. Six fixed assignments, found by
  moving gates of the worst routed path between spares (`eco/peak_map_fixed.csv`, r37), brought them
  to -7.6 ps there, which the sign-off reads as +9.4 ps.
* Release 2.4's ECO stage routes every net that the trace lists again, so the eight address nets of bits
  11:4, which the change does not connect, were routed again among release 2.4's 91 nets, and the
  AXI4-Lite read-address figures of its timing model moved with them (*Seosan-MTB integration*,
  section Release 2.4). Release 2.5's stage touches only nets whose pins change.
* The ECO map fixes six of 47 gates by hand-found assignments that hold only for this mapping and
  this spare map; another mapping needs them found again.
* With the spares of releases 2.4 and 2.5 taken, 35,369 sites lie more than 20 um from a free AND2
  (at most 37.9 um), 19,465 from a free OR2, 10,483 from a free OAI22 and 38 from a free MAJ, near
  the register file and the state store, and 3,532 from a free NAND2 (at most 25.7 um), beside the
  walker (r45). The 20 um rule is one of release 2.3's base. ECO 3 is mapped without AND2 and OR2
  to keep them; mapped with them, it left 92,595 sites beyond 20 um of a free AND2 (r44).
* The checker could not prove release 2.4's final netlist equal to the patched RTL at once
  (inconclusive, "no relation between the registers was found"). `make eco2-equivalence` proves it
  through the patched tree's synthesis, with the six PEAK flops named as synthesis names them in the
  proof's copy (r38, r39), and `make eco3-equivalence` proves release 2.5's the same way, with the
  two fifth-bit flops named too (r45). The sign-off command's own equivalence and RTL checks passed
  directly. Release 2.5's proof was not tried against the RTL at once.
* Neither ECO 2 nor ECO 3 took a register on `clk_lite`, so the rule that an ECO register on
  `clk_lite` takes `lite_reset_q` is still untested by a layout. The single-reset runs on the
  netlists of releases 2.4 and 2.5 pass with their registers on `clk`, cleared from `core_reset_q`.
* Release 2.4's ECO stage (`flow/eco2.tcl`) passes a path's slack, which the layout tool gives in
  ps, through a conversion from seconds, so its hold judgement finds only negative slacks and a path
  between 0 and the 5 ps margin passes (`tools/README.rst`). Release 2.4's routed hold meets at FF,
  and its layout is left as it is. Release 2.5's stage reads the slack as it is.
* The sign-off times port delays from a register that it takes at the mean clock arrival, and took
  other registers for release 2.5 than for release 2.4, so the leaf-stream input hold at FF reads
  +1.9 ps in `shift` (+2.3 ps in release 2.4) with the same data and capture clock delays (r44,
  r45). Why the choice moved was not found.
* Three mutants survive in release 1.x (27 of 30 caught, 20 of 20 in control logic, above the
  bars) and the same two in releases 2.0 to 2.5, which catch the inverted clock of state
  bank 1 (28 of 30, r27, r31, r35, r39 and r45). None can be seen at the ports, and the testbench notes,
  section Mutant survivors, give each reason. The testbench is locked for releases 2.0 to 2.3, so no
  test was added for them.
* The testbench of releases 1.0 to 2.4 is locked, and its reset sweep takes OKAY as well as SLVERR
  from a CONST access that a core reset interrupts, where the specification asks for SLVERR
  (*Seosan-MTB specification*, sections Resets and Error behaviour). The register file's clock
  enable written with `core_request_q & core_acknowledge` in place of `core_request_q |
  core_acknowledge` stops its clock while a core access waits for the acknowledge, so a read that
  the reset interrupts there waits out the reset and answers OKAY. That change passed all twelve
  runs of release 2.5's testbench as it stood before r47. Release 2.5's testbench now holds every
  core access that a core reset reaches to SLVERR, and its `reset_core` run fails on that change
  with two reads answered OKAY (r47). The locked testbench of the earlier releases was not run on
  the change, and keeps the weakness.
* Release 2.3 has 109 spare clusters against about 80 in the plan, because the 15 um grid alone
  puts 75 on the standard-cell area. Its power, and release 2.4's, holds the goal by 0.13 mW (44.72
  mW against 44.85), and the lower routability target that its global route needed (r34) costs about
  0.3 mW outside the spares. The mean arrival of `clk_lite` at SS is 44.3 ps later in release 2.3
  than in release 2.2 (319.4 against 275.1 ps) and 1.0 ps later again in release 2.4, within its
  limit of 420 ps and balanced within 2.8 ps. The ten spare flops on its ungated root made the tree
  builder put a root buffer (BUFx24) ahead of the register file's clock gate, one more level for
  every `clk_lite` sink, and the AXI4-Lite figures of the timing model move with it.
* The SRAM views are typical only and the platform has no SRAM layout, so power and figures through
  the macros are estimates and DRC and LVS take the macros as black boxes. Most of release 2.1's
  saving is the clock power that these views charge at the SRAM clock pins.
* The RTL of release 1.0 synthesizes to 58,216 standard cells against about 50,000 planned,
  because of the mixing layer (`runs/r01_first_synthesis.rst`).
* Hold at FF is +1.9 ps in release 2.5 on a leaf-stream input in `shift` (r45), +2.2 ps in releases
  2.3 and 2.4 on a leaf-stream input (r35, r39), +2.6 ps in
  release 2.2, inside the block (r31), +3.8 ps in release 2.1 and +2.3 ps in release 2.0 on
  leaf-stream inputs, against +3.7 ps in release 1.x; inside release 2.1 it is +3.9 ps (r26). Flat
  timing at a top, which can read hold inside a block a few picoseconds worse, was not run
  (*Seosan-MTB integration*, sections Release 2.5 to Release 2.1). The timing model of each release
  differs from the others' on every port, and the pins of releases 2.1 and 2.2 moved with their
  smaller outlines (*Seosan-MTB integration*), so a top that carries several releases times each
  with its own views.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs eleven steps in five lanes side by side, each step with its own log under `build/ci/`:

| lane | steps | levels |
|---|---|---|
| 1 | `ci-model`, `ci-flow`, `ci-early`, `ci-three-units` | model, release 1.0, release 2.0 |
| 2 | `ci-function`, `ci-eco1`, `ci-low-power` | release 1.0, release 1.1, release 2.1 |
| 3 | `ci-fast`, `ci-spares` | release 2.2, release 2.3 |
| 4 | `ci-eco2` | release 2.4 |
| 5 | `ci-eco3` | release 2.5 |

Every level up to release 2.2 gets the sign-off command's lock, design and bench checks, because
each has its own RTL or patch. Release 2.3 reads release 2.2's tree, so `ci-spares` compares the
inputs of its design and bench checks with release 2.2's byte for byte (`scripts/same_inputs.py`,
which must fail on release 2.1's against release 2.2's) and runs those checks only if they differ;
they were equal on every run so far, so `ci-fast` checks them once. Its lock check comes with its
early sign-off. Releases 1.0, 1.1, 2.4 and 2.5 also get the mutant check, and release 1.0 its
coverage. Releases 1.0, 2.0, 2.1 and 2.2 each synthesize their own netlist, and release 2.3 places
release 2.2's with its spare clusters, so each gets the flow through global placement with the
floorplan and scan check and its broken cases, the equivalence proof of its placed netlist and the
early sign-off on that placement. Release 2.3 also gets the spare check and the scan shift with
their broken cases on that placement. Lane 3 keeps release 2.2's synthesis ahead of release 2.3's
placement.

Releases 1.1, 2.4 and 2.5 are ECOs on routed layouts and have no placement of their own, so each
gets the early sign-off on its patched tree's synthesized netlist instead. `ci-eco2` and `ci-eco3`
also map their patches onto the spare types and assign the spares from the committed nets, spare
map and, for release 2.5, release 2.4's committed ECO map, run the ECO map check with its broken
maps (four and five), and run the four-state check. None of this needs a layout, so each has a lane
of its own. `make test-unit-count` runs in release 2.0's step, where the band and floorplan checks,
told three units, must fail on release 1.0's two-unit placement. Lane 1 keeps release 1.0's flow
ahead of the steps that read its placement.

On commit 4e07e1d, in a clean clone with an empty home folder and only the system's search path
(whose Python is 3.13, where the working machine's is 3.11), `.ci/run` passed all eleven steps in
14 minutes 38 seconds on 15 cores. Lane 2 was the longest (289, 317 and 271 s), and the steps of
releases 2.4 and 2.5 took 408 and 402 s, most of it their mutant checks; the early sign-off of a
synthesized netlist takes about 80 s. In a clean clone of the same commit with the register file's
clock enable changed as the Open list describes, `make ci-eco3` failed at its bench check
(`reset_core`, r47). The release runs use Python 3.11, and the project
scripts outside CI were not run under Python 3.13.

`make` builds the layout through the GDS from the committed files, with the floorplan and clock
checks and the equivalence proof, and `make views` writes the hand-off views. `make signoff`
builds everything from a clean checkout and runs the sign-off command and the project's own checks
for release 1.0 and then, in two lanes side by side, for releases 1.1, 2.0 and 2.1 and for releases
2.2, 2.3, 2.4 and 2.5 (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`). In a fresh clone of commit
29d880c with `SIGNOFF_OPTIONS=--release` it passed all eight levels in 168 minutes on 15 cores, with
the flows and views of releases 2.0 to 2.5 built beside release 1.0 by their `-views` targets in the
same clone (r46). Targets `eco1` and `eco1-NAME` run on release 1.1 (`eco.mk`),
`three-units-NAME`, such as `make three-units-gds`, on release 2.0 (`three_units.mk`),
`low-power-NAME` on release 2.1 (`low_power.mk`), `fast-NAME` on release 2.2 (`fast.mk`) and
`spares-NAME` on release 2.3 (`spares.mk`), such as `make spares-spare-map`, and `eco2-NAME` on
release 2.4 (`eco2.mk`), such as `make eco2-map-check` or `make eco2-equivalence`, and `eco3-NAME` on
release 2.5 (`eco3.mk`). Each layout stage reruns only when the content of its inputs changes.

The sign-off is the machine's `signoff` command, configured in `signoff/`. The team's synthesis,
layout, simulation and equivalence tools are named in `tools/README.rst`, with their versions and
the step each one runs. The open tools used are Verilator, OpenROAD, Yosys and KLayout. `build/`
is a link to a folder under `/var/cache`, kept out of the repository.
