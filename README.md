# Seosan-MTB

Seosan-MTB is one slice of a proof-generation accelerator's Merkle tree builder. It takes 256-leaf
subtrees of 256-bit leaf digests on an AXI4-Stream port, compresses every pair with a Griffin
permutation over the integers modulo 2^31 - 1 (sixteen 31-bit words, ten rounds), and streams all
255 nodes of each subtree, tagged with subtree, level and index, on a second AXI4-Stream port. An
AXI4-Lite register file on a divided clock starts the engine and loads the constants. The block is
hardened flat on ASAP7 with seven SRAM macros. The newest release, 2.3, is release 2.2 with spare
cells in its base layers, so that a later change can be made in the metal and via layers alone. It
keeps release 2.2's function, clocks (833 ps), throughput (one compression every 140 cycles and
one subtree root every 35,700), outline, pins and macros, so a top takes it in place of release 2.2
at the same pins with every view replaced. Its 109 clusters hold 1,962 spare cells, 218 of them
scan flops on the ungated clocks and on the scan chains, and every standard-cell site lies within
20 um of a spare flop and of each spare gate type. It draws 44.72 mW on the workload at SS (run r35).

![placement of the routed layout of release 2.3, routing hidden, with the seven SRAM macros, the 31 bit bands, the spare clusters and the ports marked][layout]

[layout]: doc/layout_spares.png

Release 2.3 as routed, with routing, power and the other standard cells hidden: level-buffer pairs
(north) and state banks (south) in the west and east macro columns, the cell-free channel between
them hatched, the constants memory at the north, and the 31 bit bands (bit 0 at the south) with
their sliced registers in two colours. The spare clusters stand on a 15 um grid over the
standard-cell area, closer over the tree walker (south, right of centre), the node stream (east
edge) and the register file (north, left of centre), with their flops and gates in two further
colours. Ports are on the west (leaf stream), east (nodes) and north (clock, AXI4-Lite and scan)
edges.

## Targets and results

Every figure below comes from run r35, the whole sign-off of release 2.3's final layout (built by
the flow of commit c01c6b1) with `--record`, and the project's own checks on the same database
(`runs/r35_spares_signoff.rst`). Run r36, the whole `make signoff` of commit 0a32f65 from a fresh
clone with an empty build folder and the sign-off command's release bars, rebuilt the
byte-identical layout and repeated every figure (`runs/r36_release.rst`).

| target | specification | release 2.3 | run | source |
|---|---|---|---|---|
| clock | 833 ps (1.2 GHz), both modes met | setup +23.9 ps at SS, hold +2.2 ps at FF | r35 | sign-off slack |
| `clk` insertion delay and skew at SS | at most 350 ps, within 80 ps over every sink | 273.7 ps, 42.7 ps over 10,547 sinks, 208 spare flops among them | r35 | `make spares-clock-check` |
| `clk_lite` insertion delay and skew at SS | at most 420 ps, within 80 ps | 320.5 ps, 2.7 ps over 93 sinks, 10 spare flops among them | r35 | `make spares-clock-check` |
| spare cells | a cluster every 15 um, every site within 20 um of a spare flop and of each gate type | 109 clusters of 18 cells, all 1,107,724 sites within 20 um of each type | r35 | `make spares-spare-check` |
| outline, pins, macros | release 2.2's | die 188.190 x 145.26 um, 686 pins and 26 obstruction lines of the abstract as release 2.2's | r35 | sign-off frozen, `make spares-lef-compare` |
| starting utilization | 48% | 47.82% at the floorplan, 59.03% routed with 251.1 um^2 (1.43 points) of spares | r35 | `make spares-utilization-check` |
| SLVT share | at most 28% of cells | 9.96% | r35 | `make spares-slvt-check` |
| static IR drop | within 3% per rail | 0.81% (5.1 mV), an estimate on typical-only SRAM views | r35 | sign-off ir |
| sliced registers in their bands | all, in the routed database | all 1,860 (1,877 band-check items passed) | r35 | `make spares-band-check` |
| scan chains | 16, balanced within 5%, spare flops counted | 16 of 664 or 665 flops, each shifts | r35 | `make spares-scan-check` |
| routing | M1 to M7, no violation | 0 router and DRC violations, global route without overflow | r35 | sign-off routing and drc, the flow's global route |
| compression interval | at most 140 cycles | 140 cycles | r35 | bench workload |
| root interval | at most 36,000 cycles | 35,700 cycles | r35 | bench workload |
| clock gates | | 138, every enable known after reset | r35 | `make spares-xcheck` |
| cells | size bar 130,000 | 57,418 standard cells and 7 SRAMs synthesized, 69,310 placed with spares, tree and repair buffers | r35 | sign-off size and placement |
| mutants caught | the sign-off command's bars | 28 of 30, 20 of 20 in control logic | r35 | sign-off mutants |
| power | at most 44.85 mW on the workload at SS | 44.72 mW, an estimate, 0.692 mW of it in the spares | r35 | sign-off power, `make spares-power-breakdown` |

## Releases

*Seosan-MTB releases* gives each release's contents, verdict, figures, views and limitations.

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

* Three mutants survive in release 1.x (27 of 30 caught, 20 of 20 in control logic, above the
  bars) and the same two in releases 2.0 to 2.3, which catch the inverted clock of state
  bank 1 (28 of 30, r27, r31 and r35). None can be seen at the ports, and the testbench notes, section
  Mutant survivors, give each reason. The testbench is locked for releases 2.0 to 2.3, so no test
  was added for them.
* Release 2.3 has 109 spare clusters against about 80 in the plan, because the 15 um grid alone
  puts 75 on the standard-cell area. Its power holds the goal by 0.13 mW (44.72 mW against 44.85),
  and the lower routability target that its global route needed (r34) costs about 0.3 mW outside
  the spares. The rule that an ECO register takes its own domain's registered reset is stated in
  *Seosan-MTB integration*, section Release 2.3, and will be tested by the single-reset runs on ECO
  2's netlist, which does not exist yet. The mean arrival of `clk_lite` at SS is 44.3 ps later than
  in release 2.2 (319.4 against 275.1 ps), within its limit of 420 ps and balanced within 2.7 ps.
  The ten spare flops on its ungated root made the tree builder put a root buffer (BUFx24) ahead of
  the register file's clock gate, one more level for every `clk_lite` sink, and the AXI4-Lite
  figures of the timing model move with it.
* The SRAM views are typical only and the platform has no SRAM layout, so power and figures through
  the macros are estimates and DRC and LVS take the macros as black boxes. Most of release 2.1's
  saving is the clock power that these views charge at the SRAM clock pins.
* The RTL of release 1.0 synthesizes to 58,216 standard cells against about 50,000 planned,
  because of the mixing layer (`runs/r01_first_synthesis.rst`).
* Hold at FF is +2.2 ps in release 2.3 on a leaf-stream input (r35), +2.6 ps in release 2.2,
  inside the block (r31), +3.8 ps in release 2.1 and +2.3 ps in release 2.0 on leaf-stream inputs, against +3.7 ps in release 1.x; inside release 2.1
  it is +3.9 ps (r26). Flat timing at a top, which can read hold inside a block a few picoseconds
  worse, was not run (*Seosan-MTB integration*, sections Release 2.3 to Release 2.1). The timing
  model of each release differs from the others' on every port, and the pins of releases 2.1 and
  2.2 moved with their smaller outlines (*Seosan-MTB integration*), so a top that carries several
  releases times each with its own views.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs nine steps in three lanes side by side, each step with its own log under `build/ci/`:

| lane | steps | levels |
|---|---|---|
| 1 | `ci-model`, `ci-flow`, `ci-early`, `ci-three-units` | model, release 1.0, release 2.0 |
| 2 | `ci-function`, `ci-eco1`, `ci-low-power` | release 1.0, release 1.1, release 2.1 |
| 3 | `ci-fast`, `ci-spares` | release 2.2, release 2.3 |

Every level up to release 2.2 gets the sign-off command's lock, design and bench checks, because
each has its own RTL or patch. Release 2.3 reads release 2.2's tree, so `ci-spares` compares the
inputs of its design and bench checks with release 2.2's byte for byte (`scripts/same_inputs.py`,
which must fail on release 2.1's against release 2.2's) and runs those checks only if they differ;
they were equal on every run so far, so `ci-fast` checks them once. Its lock check comes with its
early sign-off. Releases 1.0 and 1.1 also get its mutant check, and release 1.0 its coverage. Releases
1.0, 2.0, 2.1 and 2.2 each synthesize their own netlist, and release 2.3 places release 2.2's
with its spare clusters, so each gets the flow through global placement with the floorplan and scan
check and its broken cases, the equivalence proof of its placed netlist and the early sign-off.
Release 2.3 also gets the spare check and the scan shift with their broken cases on that
placement. Lane 3 keeps release 2.2's synthesis ahead of release 2.3's placement. Release 1.1 is an ECO on release 1.0's routed layout and has
no placement of its own to check. `make test-unit-count` runs in release 2.0's step, where the band
and floorplan checks, told three units, must fail on release 1.0's two-unit placement. Lane 1 keeps
release 1.0's flow ahead of the steps that read its placement. No step was moved out of CI for
release 2.3. On commit c01c6b1, in a clean clone with an empty home folder and beside release 2.3's
sign-off run r35, `.ci/run` passed all nine steps in 19 minutes. Lane 3 was the longest, with 612 s
for release 2.2 and 464 s for release 2.3 on the loaded machine.

`make` builds the layout through the GDS from the committed files, with the floorplan and clock
checks and the equivalence proof, and `make views` writes the hand-off views. `make signoff`
builds everything from a clean checkout and runs the sign-off command and the project's own checks
for release 1.0 and then, in two lanes side by side, for releases 1.1, 2.0 and 2.1 and for releases
2.2 and 2.3 (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`). Targets `eco1` and `eco1-NAME` run on release 1.1 (`eco.mk`),
`three-units-NAME`, such as `make three-units-gds`, on release 2.0 (`three_units.mk`),
`low-power-NAME` on release 2.1 (`low_power.mk`), `fast-NAME` on release 2.2 (`fast.mk`) and
`spares-NAME` on release 2.3 (`spares.mk`), such as `make spares-spare-map`. Each layout stage reruns only when the content of its inputs changes.

The sign-off is the machine's `signoff` command, configured in `signoff/`. The team's synthesis,
layout, simulation and equivalence tools are named in `tools/README.rst`, with their versions and
the step each one runs. The open tools used are Verilator, OpenROAD, Yosys and KLayout. `build/`
is a link to a folder under `/var/cache`, kept out of the repository.
