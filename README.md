# Seosan-MTB

Seosan-MTB is one slice of a proof-generation accelerator's Merkle tree builder. It takes 256-leaf
subtrees of 256-bit leaf digests on an AXI4-Stream port, compresses every pair with a Griffin
permutation over the integers modulo 2^31 - 1 (sixteen 31-bit words, ten rounds), and streams all
255 nodes of each subtree, tagged with subtree, level and index, on a second AXI4-Stream port. An
AXI4-Lite register file on a divided clock starts the engine and loads the constants. The block is
hardened flat on ASAP7 at 1.125 GHz (889 ps) with seven SRAM macros. The newest release, 2.0, runs
three power units and sustains one compression every 140 cycles and one subtree root every 35,700,
1.5 times the throughput of release 1.x at the same clock.

![placement of the routed layout, routing hidden, with the seven SRAM macros, the 31 bit bands and the ports marked][layout]

[layout]: doc/layout_three_units.png

Release 2.0 as routed, with routing, power and the other standard cells hidden: level-buffer pairs
(north) and state banks (south) in the west and east macro columns, the cell-free channel between
them hatched, the constants memory at the north, and the 31 bit bands (bit 0 at the south). Their
sliced registers form 22 columns, in two colours for odd and even bits, three of them for the power
units' multipliers beside words 0 to 7. Ports are on the west (leaf stream), east (nodes) and
north (clock, AXI4-Lite and scan) edges.

## Targets and results

Every figure below comes from run r20, the whole `make signoff` of commit c609e42 from a fresh
clone with an empty build folder and the sign-off command's release bars (`runs/r20_release.rst`),
and equals those of release 2.0's first sign-off run r19 (commit 971b15a).

| target | specification | release 2.0, r20 | source |
|---|---|---|---|
| clock | 889 ps (1.125 GHz), both modes met | setup +22.1 ps at SS, hold +2.3 ps at FF | sign-off slack |
| `clk` insertion delay and skew at SS | at most 350 ps, within 80 ps | 260.8 ps, 19.2 ps over the 10,308 registers and SRAMs | `make three-units-clock-check` |
| `clk_lite` insertion delay and skew at SS | at most 420 ps, within 80 ps | 287.7 ps, 4.6 ps over its 83 registers | `make three-units-clock-check` |
| starting utilization | 48% | 47.97% at the floorplan of its derived outline, 56.61% routed | `make three-units-utilization-check` |
| SLVT share | at most 28% of cells | 14.82% | `make three-units-slvt-check` |
| static IR drop | within 3% per rail | 0.91% (5.7 mV), an estimate on typical-only SRAM views | sign-off ir |
| sliced registers in their bands | all, in the routed database | all 1,860 (1,877 band-check items passed) | `make three-units-band-check` |
| scan chains | 16, balanced within 5% | 16 of 649 to 650 flops, each shifts | `make three-units-scan-check` |
| routing | M1 to M7, no violation | 0 router and DRC violations, global route without overflow | sign-off routing and drc |
| compression interval | at most 140 cycles | 140 cycles | bench workload |
| root interval | at most 36,000 cycles | 35,700 cycles | bench workload |
| cells | about 64,500 (estimate); size bar 195,000 | 62,818 standard cells and 7 SRAMs synthesized, 72,399 placed with tree and repair buffers | synthesis, sign-off size |
| outline | 1.3:1 from its netlist at 48% | die 191.376 x 147.69 um (28,264.3 um^2), core 189.216 x 145.53 um | sign-off goals |
| mutants caught | the sign-off command's bars | 28 of 30, 20 of 20 in control logic | sign-off mutants |
| power | | 64.1 mW on the workload at SS, an estimate | sign-off power |

## Releases

*Seosan-MTB releases* gives each release's contents, verdict, figures, views and limitations.

* 2.0, commit c609e42, runs r19 and r20, SIGNOFF PASS. Release 1.1 with three power units instead
  of two, in its own outline derived from its first synthesis (r18).
* 1.1, commit 3558783, runs r16 and r17, SIGNOFF PASS. The read-only register SLOTS at 0x018 with
  the number of occupied state slots, made as an ECO of 37 cells on release 1.0's routed layout.
* 1.0, commit 3765da4, runs r14 and r15, SIGNOFF PASS. The block with two power units.

## Open

* Three mutants survive in release 1.x (27 of 30 caught, 20 of 20 in control logic, above the
  bars) and two in release 2.0, which catches the inverted clock of state bank 1 (28 of 30). None
  can be seen at the ports, and the testbench notes, section Mutant survivors, give each reason.
  The testbench is locked for release 2.0, so no test was added for them.
* The SRAM views are typical only and the platform has no SRAM layout, so figures through the
  macros are estimates and DRC and LVS take the macros as black boxes.
* The RTL of release 1.0 synthesizes to 58,216 standard cells against about 50,000 planned,
  because of the mixing layer (`runs/r01_first_synthesis.rst`).
* Release 2.0's hold slack at FF is +2.3 ps, on leaf-stream inputs into the skid buffer, against
  +3.7 ps in release 1.x. Its timing model differs from release 1.x's on every port
  (*Seosan-MTB integration*, section Release 2.0), so a top that carries both releases times each
  with its own views.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the model's self-test and case check, and the sign-off command's lock, design and bench
checks on every release and its mutant check on releases 1.0 and 1.1. On releases 1.0 and 2.0 it
runs the flow through global placement with the floorplan and scan check and its broken cases, the
equivalence proof of the placed netlist against the RTL and the early sign-off. It also runs
`make test-unit-count`, in which the band and floorplan checks, told three units, must fail on
release 1.0's two-unit placement. It took 14 minutes on commit a1cff6d in a clean clone with an
empty home folder.

`make` builds the layout through the GDS from the committed files, with the floorplan and clock
checks and the equivalence proof, and `make views` writes the hand-off views. `make signoff`
builds everything from a clean checkout and runs the sign-off command and the project's own checks
for release 1.0, 1.1 and then 2.0 (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`). Targets
`eco1` and `eco1-NAME` run on release 1.1 (`eco.mk`), and `three-units-NAME`, such as `make
three-units-gds`, on release 2.0 (`three_units.mk`). Each layout stage reruns only when the content
of its inputs changes.

The sign-off is the machine's `signoff` command, configured in `signoff/`. The team's synthesis,
layout, simulation and equivalence tools are named in `tools/README.rst`, with their versions and
the step each one runs. The open tools used are Verilator, OpenROAD, Yosys and KLayout. `build/`
is a link to a folder under `/var/cache`, kept out of the repository.
