# Seosan-MTB

Seosan-MTB is one slice of a proof-generation accelerator's Merkle tree builder. It takes 256-leaf
subtrees of 256-bit leaf digests on an AXI4-Stream port, compresses every pair with a Griffin
permutation over the integers modulo 2^31 - 1 (sixteen 31-bit words, ten rounds), and streams all
255 nodes of each subtree, tagged with subtree, level and index, on a second AXI4-Stream port. An
AXI4-Lite register file on a divided clock starts the engine and loads the constants. The block is
hardened flat on ASAP7 at 1.125 GHz (889 ps) with seven SRAM macros.

![placement of the routed layout, routing hidden, with the seven SRAM macros, the 31 bit bands and the ports marked](doc/layout.png)

Placement of the routed layout with routing, power and the other standard cells hidden: the
level-buffer pairs (north) and state banks (south) in the west and east macro columns, the constants
memory at the north, the 31 bit bands between them (bit 0 at the south) with their sliced registers
in two colours for odd and even bits, and the port markers on the west (leaf stream), east (nodes)
and north (clock, AXI4-Lite and scan) edges.

## Targets and results

The figures come from the routed layout of run r03 (RTL at commit 24d133a, flow at commit a3fd193),
measured by the sign-off command and the project's own checks. Slacks are at SS in the functional
mode, hold at the worst corner, with 5% OCV and the specification's uncertainties.

| target | specification | measured | source |
|---|---|---|---|
| clock | 889 ps (1.125 GHz), both modes met | setup +27.6 ps at SS, hold +7.9 ps at FF | sign-off slack, r03 |
| `clk` insertion delay and skew at SS | at most 350 ps, within 80 ps | 275.0 ps, 26.5 ps | `make clock-check`, r03 |
| `clk_lite` insertion delay and skew at SS | at most 420 ps, within 80 ps | 265.6 ps, 13.2 ps | `make clock-check`, r03 |
| starting utilization | 48% | 47.99% at the floorplan, 58.25% routed | `make utilization-check` |
| SLVT share | at most 28% of cells | 18.34% | `make slvt-check` |
| static IR drop | within 3% per rail | 0.41% (2.6 mV), an estimate on typical-only SRAM views | sign-off ir, r03 |
| sliced registers in their bands | all, in the routed database | 1,812 of 1,812 | `make band-check` |
| scan chains | 16, balanced within 5% | 16 of 574 to 575 flops, each shifts | `make scan-check` |
| routing | M1 to M7, no violation | 0 router violations | sign-off routing, r03 |
| compression interval | at most 140 cycles | 210 cycles (two power units), open | bench workload |
| root interval | at most 36,000 cycles | 53,550 cycles (two power units), open | bench workload |
| cells | about 50,000 | 58,146 synthesized, 69,192 routed with tree and repair buffers | r01, r03 |
| outline | 1.3:1 from 48% utilization | die 185.06 x 142.83 um (26,432 um^2), core 182.90 x 140.67 um | sign-off placement |
| power | | 58.9 mW on the workload, an estimate | sign-off power, r03 |

## State of the work

The design is not signed off. The RTL is frozen at commit 24d133a; a later RTL change needs a
reason from a report, a review or a failing test.

Closed: the specification, interface and design review documents; the reference model, known-answer
cases and slot-level scheduler model; the full RTL with two power units; the testbench with twelve
runs, coverage and mutant checks passing; constraints for both modes; the flow through clock tree,
routing, fill and GDS; the project's own checks (floorplan, clock figures, scan shift, four-state,
SLVT, utilization, bands), each with the bad inputs it must reject.

Open, each in `signoff/pending` with its figure:

* The throughput goals. The first synthesis gave 64,320 cells with three power units and 58,146
  with two, against about 50,000 planned, so the build uses two units. That gives 210 cycles per
  compression and 53,550 per root, while the specification's limits still hold the three-unit
  figures of 140 and 36,000.
* The full sign-off run on the r03 layout (runs/r03_routing.rst) passed 25 checks and failed
  structure, gatesim, goals and record. Structure now passes with the ports the specification fixes
  listed (a structure run passed); the gatesim miss was the bench raising `scan_en` in its
  test-mode sequence, now kept low (a bench and gatesim run then passed 24 of 24 items);
  the figures are recorded in `runs/signoff.csv`. A whole run on one layout with all of these has
  not been made yet.

The global route of r03 ends with two gcell edges one track over capacity at state bank 1's south
corner, each with free tracks; detailed routing then finished with no violation. The SRAM timing
views are typical only, so every figure on paths through the macros is an estimate.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the model's self-test and case check, the sign-off command's lock, design, bench and
mutant checks, the flow from synthesis through global placement with the floorplan and scan check
and its broken cases, the equivalence proof of the placed netlist against the RTL, and the early
sign-off of the placed design. `make` builds the layout through detailed placement from the
committed files. `make views` writes the hand-off views (GDS, LEF, Liberty for the slow, typical
and fast corners, SPEF, SDC and netlist) under `build/seosan_mtb/views`, and `make signoff` runs
the sign-off command on the routed layout and then the project's own checks.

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
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |
