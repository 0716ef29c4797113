# Seosan-MTB

Seosan-MTB is one slice of a proof-generation accelerator's Merkle tree builder. It takes 256-leaf
subtrees of 256-bit leaf digests on an AXI4-Stream port, compresses every pair with a Griffin
permutation over the integers modulo 2^31 - 1 (sixteen 31-bit words, ten rounds), and streams all
255 nodes of each subtree, tagged with subtree, level and index, on a second AXI4-Stream port. An
AXI4-Lite register file on a divided clock starts the engine and loads the constants. The block is
hardened flat on ASAP7 at 1.125 GHz (889 ps) with seven SRAM macros. Release 1.1 adds a register
with the number of occupied state slots, made as an ECO on the routed layout of release 1.0.
Release 2.0 is release 1.1 with three power units instead of two, laid out in its own outline, for
1.5 times the throughput at the same clock.

![placement of the routed layout, routing hidden, with the seven SRAM macros, the 31 bit bands and the ports marked](doc/layout.png)

Placement of the routed layout of r14 with routing, power and the other standard cells hidden: the
level-buffer pairs (north) and state banks (south) in the west and east macro columns, with the
cell-free channel between them hatched, the constants memory at the north, the 31 bit bands between them (bit 0 at the south) with their sliced registers
in two colours for odd and even bits, and the port markers on the west (leaf stream), east (nodes)
and north (clock, AXI4-Lite and scan) edges.

## Release 2.0

Release 2.0 runs three power units, so a state-round slot takes 14 cycles instead of 21, and the
block sustains one compression every 140 cycles and one subtree root every 35,700. Its function,
ports, pin edges and register map are release 1.1's, and ID reads the same 0x4D544231, so the top,
not software, knows which slice it carries. Make builds it from a copy of the tree with
`eco/slots.patch` and `three_units/power_units.patch` applied, with the same flow scripts and
`LEVEL=seosan_mtb_three_units` (`three_units.mk`, targets `three-units-NAME`). Its outline was
derived from its own first synthesis at 48% starting utilization and 1.3:1 and then fixed
(`runs/r18_three_units.rst`). Release 2.0 is commit c609e42 (*Seosan-MTB releases*, section
Release 2.0); later commits change documents and run records only.

Run r20, the whole `make signoff` of commit c609e42 from a fresh clone with an empty build folder
and the sign-off command's release bars, ended with SIGNOFF PASS for release 2.0 and again for
releases 1.0 and 1.1, with all of the project's own checks passing on all three databases
(`runs/r20_release.rst`). The figures below come from r20 and equal those of the derivative's
first sign-off run r19 (commit 971b15a).

![routed release 2.0, routing hidden, with the seven SRAM macros, the 31 bit bands and the ports marked](doc/layout_three_units.png)

Placement of the routed release 2.0 layout, drawn as the release 1.0 picture above: 22 register columns in
the 31 bands, three of them for the power units' multipliers beside words 0 to 7.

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

## Release 1.1

Release 1.1 adds the read-only register SLOTS at offset 0x018, with the number of occupied state
slots (*Seosan-MTB interface*, section Register map). It was made as an ECO on the final routed
database of release 1.0, which `make` still builds and `make signoff` still signs off unchanged.
The RTL and testbench change is the patch `eco/slots.patch`, which make applies to a copy of the
tree, and `eco/slots.tcl` adds the 37 cells of the change to the routed database with every other
cell locked (`runs/r16_eco1.rst`). Release 1.1 is commit 3558783 (*Seosan-MTB releases*, section
Release 1.1); later commits change documents and run records only. Run r17, the whole
`make signoff` of that commit from a fresh clone with the sign-off command's release bars, ended
with SIGNOFF PASS for both releases, with all of the project's own checks passing on both
databases (`runs/r17_release.rst`). The figures below come from r17. Those of 1.1 are equal to the
ECO's first sign-off run r16 (commit c0507bb), and those of 1.0 to r14. Run r20 (commit c609e42)
gave the same figures for both releases.

![north part of the release 1.1 layout with the 37 cells and the nets of the ECO highlighted](doc/layout_eco1.png)

The ECO's cells and nets in the north part of the layout, the other cells and wires hidden: the
decode of the new register beside the AXI4-Lite pins (west), the slot count beside the state
store's pointers (east), the wires between them passing the constants memory, and the read-data
and response registers that take the new values (boxes).

| target | specification | release 1.1, r17 | release 1.0, r17 |
|---|---|---|---|
| cells added | at most 150 | 37 | |
| cells moved | none | 0, and none removed or resized | |
| nets routed again | recorded | 93 | |
| frozen against 1.0 | ports, pins, pin order, outline, clock tree, placement | 0 changes | |
| clock | 889 ps, both modes met | setup +22.1 ps at SS, hold +3.7 ps at FF | setup +22.1 ps, hold +3.7 ps |
| `clk` insertion and skew at SS | at most 350 ps, within 80 ps | 257.0 ps, 21.5 ps | 257.0 ps, 21.5 ps |
| `clk_lite` insertion and skew at SS | at most 420 ps, within 80 ps | 264.9 ps, 2.2 ps | 264.6 ps, 2.2 ps |
| routing | no violation | 0 router and DRC violations | 0 |
| static IR drop | within 3% per rail | 0.73%, an estimate | 0.73% |
| compression and root interval | 210 and 53,550 cycles | 210 and 53,550 | 210 and 53,550 |
| mutants caught | the sign-off command's bars, 26 of 30 and 14 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| power | | 58.1 mW on the workload at SS, an estimate | 58.1 mW |
| pins and abstract | unchanged | LEF equal to 1.0's in outline, 686 pins and obstructions | |

## Release 1.0: targets and results

The block is signed off and released as 1.0 at commit 3765da4 (*Seosan-MTB releases*, section
Release 1.0). Every figure below comes from run r14, the whole `make signoff` of commit 6cd2875 from a clean checkout with an
empty build folder, which ended with SIGNOFF PASS and all of the project's own checks passing
(`runs/r14_signoff.rst`). The release run r15 repeated it on commit 3765da4 from a fresh clone with
the sign-off command's release bars: SIGNOFF PASS, all own checks passing, and the same figures
(`runs/r15_release.rst`). Slacks are at SS in the functional mode,
hold at the worst corner, with 5% OCV and the specification's uncertainties.

| target | specification | measured in r14 | source |
|---|---|---|---|
| clock | 889 ps (1.125 GHz), both modes met | setup +22.1 ps at SS, hold +3.7 ps at FF | sign-off slack |
| `clk` insertion delay and skew at SS | at most 350 ps, within 80 ps | 257.0 ps, 21.5 ps over the 9,117 registers and SRAMs | `make clock-check` |
| `clk` with the `clk_lite` divider | | divider at 39.3 ps, spread 217.7 ps with it | `make clock-check` |
| `clk_lite` insertion delay and skew at SS | at most 420 ps, within 80 ps | 264.6 ps, 2.2 ps over its 83 registers | `make clock-check` |
| starting utilization | 48% | 48.33% at the floorplan of the fixed outline, 56.89% routed | `make utilization-check` |
| SLVT share | at most 28% of cells | 14.76% | `make slvt-check` |
| static IR drop | within 3% per rail | 0.73% (4.6 mV), an estimate on typical-only SRAM views | sign-off ir |
| sliced registers in their bands | all, in the routed database | all 1,798 (1,812 band-check items passed) | `make band-check` |
| scan chains | 16, balanced within 5% | 16 of 574 to 575 flops, each shifts | `make scan-check` |
| routing | M1 to M7, no violation | 0 router and DRC violations; global route without overflow | sign-off routing and drc |
| compression interval | at most 210 cycles (two power units) | 210 cycles | bench workload |
| root interval | at most 53,550 cycles (two power units) | 53,550 cycles | bench workload |
| cells | about 50,000 | 58,216 standard cells synthesized (58,223 instances with the seven SRAM macros, as the synthesis log counts them), 66,885 routed with tree and repair buffers | synthesis, sign-off `synth_cells` and placement |
| outline | 1.3:1, fixed at RTL freeze | die 185.058 x 142.83 um (26,431.8 um^2), core 182.898 x 140.67 um | sign-off goals |
| power | | 58.1 mW on the workload at SS, an estimate | sign-off power |

The skew targets are judged over the sinks of each clock's balanced tree. The register that
divides `clk` into `clk_lite` is clocked from the root net beside the clock pin on purpose and
captures `clk_lite_phase` about 209 ps before the mean arrival; *Seosan-MTB integration*, section
Clocks, gives the top its figures at SS, TT and FF.

## State of the work

Closed: the specification, interface, design review and integration documents; the reference
model and known-answer cases; the full RTL with two power units; the testbench with twelve runs,
coverage and mutant checks passing; constraints for both modes; the flow from synthesis through
floorplan, power grid, scan, slice placement, clock tree, global and detailed routing, the repair
stage on the routed design, fill and GDS; the hand-off views and their read-back check; the project's own checks, each
with the bad inputs it must reject; the whole sign-off runs r14 and r15 and release 1.0; ECO 1
(register SLOTS): its specification, test, patch, ECO stage, sign-off configuration and views,
its sign-off run r16, the release run r17 of both releases and release 1.1; release 2.0 with
three power units: its build from the patched copy, outline, layout, sign-off configuration,
checks told the unit count, views, documents, its sign-off run r19, the release run r20 of all three releases and release 2.0.

Open or listed:

* Three mutants survive in release 1.x (27 of 30 caught, 20 of 20 in control logic, above the
  bars); none can be seen at the ports, and the testbench notes, section Mutant survivors, give
  each reason. Release 2.0 catches the inverted clock of state bank 1 and keeps the other two
  (28 of 30). The testbench is locked for release 2.0, so no test was added for them.
* The SRAM views are typical only and the platform has no SRAM layout, so figures through the
  macros are estimates and DRC and LVS take the macros as black boxes.
* In r14 the lock check had no locked limits beside the clean clone and judged nothing; in the
  release run r15 it passed.
* The RTL synthesizes to 58,216 standard cells against about 50,000 planned; the mixing layer is the
  reason (`runs/r01_first_synthesis.rst`). Release 2.0 synthesizes to 62,818.
* Release 2.0: the hold slack at FF is +2.3 ps, on leaf-stream inputs into the skid buffer, less
  than release 1.x's +3.7 ps, and its timing model differs from release 1.x's on every port
  (*Seosan-MTB integration*, section Release 2.0), so a top that carries both releases times
  each with its own views.
* Release 1.1: the new cells load the outputs of the AXI4-Lite ready registers, the reset
  registers and the slot pointers, so some ports' timing figures moved (read address setup up to
  98 ps more at SS, ready outputs up to 21 ps later), all within their budgets; the testbench does
  not pin a slot's release to its exact cycle (`tb/README.rst` in the patched copy).

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the model's self-test and case check, the sign-off command's lock, design, bench and
mutant checks, the flow from synthesis through global placement with the floorplan and scan check
and its broken cases, the equivalence proof of the placed netlist against the RTL, the early
sign-off of the placed design, the lock, design, bench and mutant checks of release 1.1 on
the patched copy of the tree, and for release 2.0 the lock, design and bench checks, the flow
through global placement with the floorplan and scan check and its broken cases, the proof of its
placed netlist, the band and floorplan checks told three units on release 1.0's two-unit placement
(`make test-unit-count`, which must fail on both) and its early sign-off. It took 14 minutes on
commit a1cff6d in a clean clone with an empty home folder. `make` builds the layout through the GDS from the committed files,
with the floorplan and clock checks and the equivalence proof. `make views` writes the hand-off views (GDS, LEF, Liberty for the slow, typical
and fast corners, SPEF, SDC of both modes and both netlists) under `build/seosan_mtb/views`, and
`make signoff` builds everything from a clean checkout, runs the sign-off command and then the
project's own checks (`SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv`), for release 1.0,
then for release 1.1 and then for release 2.0. `make eco1` builds release 1.1 on the routed database of release 1.0, and
`make eco1-views`, `make eco1-own-checks`, `make eco1-equivalence` and `make eco1-signoff` give
its views, own checks, equivalence proof and sign-off (`eco.mk`). Any target prefixed with
`three-units-`, such as `make three-units-gds`, `three-units-views` or `three-units-signoff`, runs
on release 2.0 (`three_units.mk`). Each layout stage reruns only when the content of its inputs
changes.

The project needs the machine's `signoff` command, which is the project's sign-off and is
configured in `signoff/`, and the team's synthesis, layout, simulation and equivalence tools, which
`tools/` names with their versions and the step each one runs (`tools/README.rst`). The open tools
used are Verilator, OpenROAD, Yosys and KLayout. `build/` is a link to a folder under
`/var/cache`, kept out of the repository.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the SRAM macros and of the kit cells the wrappers instantiate |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model, constants generator, case generator, slot-level scheduler model |
| `tests/` | known-answer cases, unit benches, inputs that the project's checks must reject |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the layout scripts and settings by stage |
| `scripts/` | the project's own checks beside sign-off |
| `signoff/` | the sign-off configurations of releases 1.0, 1.1 and 2.0 and the specification's limits |
| `eco/` | release 1.1: the RTL and testbench patch, the logic of the change and the ECO stage |
| `three_units/` | release 2.0: the patch that sets three power units |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |
