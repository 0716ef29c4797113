Seosan-MTB design review
========================

The plan was reviewed against the requirements before design work began, and a second review worked
further cases through the revised plan. DR-17 was found when the specification was brought up to
date with the RTL, which already holds its fix. DR-18 to DR-21 came from reading the routed layout,
its records and the mutant results. DR-22 to DR-26 came from a review of the derivative with three
power units (release 2.0) against the requirements and the released design, which recomputed its
slot schedule and the testbench's scaling by the unit count. DR-27 to DR-33 came from a review of
the power recovery of release 2.0 (release 2.1) against the requirements and the whole plan, which
recomputed its power split, the saving per gated flop, the chain balance and the size bar. DR-34
to DR-38 came from a review of the plan for release 2.2 (release 2.1 closed at 1.2 GHz) against the
requirements and the whole plan, which recomputed its power goal, the read phase of the constants
memory under a change of latency, the AXI4-Lite budget at 1,666 ps and the register count. DR-39
to DR-43 came from a review of the plan for release 2.3 (release 2.2 with spare cells in its base
layers) against the requirements and the whole plan, which recomputed its chain balance and
starting utilization and worked the spare cells through scan stitching, the power goal, the resets
of a later ECO, the top's clock balance and the bit bands. DR-44 to DR-53 came from a review of the
plan for ECO 2 (release 2.4, PEAK in SLOTS made in the metal and via layers of release 2.3) against
the requirements and the whole plan, with release 2.3's RTL, flow, spare map and sign-off record at
hand, which worked the read of PEAK, the reconnection of the spares, the gate count and the hold
budget through the plan. DR-54 to DR-56 came from a review of the plan for ECO 3 (release 2.5, a
fifth bit in the walker's counts of compressions in flight made in the metal and via layers of
release 2.4) against the requirements and the whole plan, with release 2.4's routed database, the
change's trace, map and patch at hand, which worked the count's bound, the patch's equality with the
RTL over every state and the testbench case through the plan. Each finding below was shown with a
failing case. The fix is part of *Seosan-MTB specification* and *Seosan-MTB interface*, and the last
column names the bench run, model or flow check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - At about 6,500 um^2 of cells the outline is 171.5 x 131.9 um. A level buffer over a state
       bank needs 130.8 um where the plan asked for 135, and the fallback left 22 um for a datapath
       that needs about 60 um.
     - serious
     - Level-buffer pairs flush with the north core edge and state banks 1.08 um above the south
       edge (DR-20).
       Below 130.8 um of height the banks move beneath the central region. The two-unit outline
       is 140.67 um high, so the banks sit in the columns.
     - floorplan check (macro places, edges and orientation) and its broken layout with a state
       bank facing the edge, placed layout picture
   * - DR-02
     - Two power units need at least 20 cycles a round, so they cannot give 140 cycles per
       compression.
     - serious
     - Two units were allowed if the first synthesis favoured them. It gave 64,320 cells with three
       units and 58,146 with two, against about 50,000 planned, so ``POWER_UNITS`` is 2 (210 cycles
       per compression, 53,550 per root). The sign-off goals are still those of a three-unit build
       (140 and 36,000). They stand open until they are changed to 210 and 53,550, before a
       two-unit build is judged.
     - first synthesis, workload (210 and 53,550)
   * - DR-03
     - A core reset stopped ``clk_lite``. A joint power-on reset left BVALID and RVALID unknown, a
       running master waited forever for BVALID, and an odd-length reset shifted ``clk_lite`` by a
       ``clk`` period (-118 ps on AXI4-Lite inputs).
     - serious
     - ``clk_lite`` runs through a core reset, and the register file stays in reset for two
       ``clk_lite`` edges. DR-13 replaces the divider scheme.
     - reset_core, reset_lite, reset_both, four-state check after reset
   * - DR-04
     - A scheduler that took leaf pairs first starved the older subtree's upper levels and gave
       37,744 cycles per root in the slot-level model.
     - serious
     - Older subtree first, by level and then index. The slot-level model shows no idle slot
       before the scheduler RTL is written.
     - slot-level model (two and three units), workload
   * - DR-05
     - 140 cycles per compression leaves no room for an idle slot, and single root intervals
       alternated between 37,240 and 35,280 cycles.
     - serious
     - No idle slot in steady state. Both figures are means over at least four root intervals
       after the second root, in a run of at least six subtrees.
     - workload
   * - DR-06
     - With ``m_node_tready`` low for 5,000 cycles about 35 compressions finish and only two could
       be held, so 33 nodes were lost.
     - serious
     - A state slot is released only when its node is taken, and work is admitted only into a
       free slot.
     - stalls (a node-port stall of 12,000 cycles with two units)
   * - DR-07
     - A stream register gated by ``tready | !tvalid`` saw no clock edge during a reset with
       ``m_node_tready`` low, so the old node was offered after the reset. At power-on the gate
       enables were unknown.
     - serious
     - Every clock-gate enable includes its domain's reset.
     - reset_backpressure, four-state check after reset
   * - DR-08
     - M4 and M6 are horizontal in ASAP7, so the 150 north pins could not use them.
     - minor
     - M5 and M7 on the north edge, M4 and M6 on the west and east edges.
     - floorplan check (pin sides and layers) and its broken layout with a leaf pin on the north
       edge
   * - DR-09
     - The round constant was added both in the lane and in the mixing layer, and the constants
       port was already full with 14 reads a slot.
     - minor
     - A 14-word staging register, words 0 and 1 in registers, one word-parallel add in the
       mixing layer.
     - known answers
   * - DR-10
     - In scan shift the SRAM enables come from shifting registers, so every shift cycle could
       write the constants memory.
     - minor
     - The wrappers hold ``ce_in`` low while ``test_mode`` is 1, and the constants are reloaded
       after scan.
     - SRAM wrapper unit bench (writes ignored in test mode), scan shift simulation (no macro enabled)
   * - DR-11
     - The kit's SRAM models OR a write into the old data, so a reused level-buffer address read
       back two nodes ORed together. They also drive unknown read data while disabled.
     - minor
     - The project's own models with a plain write, and read data registered where it is used.
     - known, random, workload, SRAM wrapper unit bench (one address written twice)
   * - DR-12
     - With two subtrees interleaved, 81 nodes of subtree n + 1 left before the root of subtree n,
       so a receiver that treats a TLAST packet as a subtree misfiles them.
     - minor
     - TLAST marks a root only, and the tag in ``m_node_tuser`` names the subtree.
     - workload, stalls (every node filed by its tag)
   * - DR-13
     - With the divider cleared while both resets overlapped, ``clk_lite`` could restart in the
       opposite phase to the AXI4-Lite master, and with ``clk_lite`` stopped the register file
       could not clear RVALID and BVALID during the reset.
     - serious
     - The divider samples the new input ``clk_lite_phase``, which the top drives from its own
       divider, and is never reset.
     - reset_core, reset_lite, reset_both, four-state check after reset
   * - DR-14
     - After ``rst_n`` alone the walker counts from leaf 0 while the source is in the middle of a
       subtree, so every later subtree would be misframed.
     - serious
     - TLAST and the leaf count must agree, or the subtree is aborted with an ERROR bit. The next
       subtree starts after TLAST.
     - reset_core, framing, errors
   * - DR-15
     - The shift mode held ``scan_en`` at 1, so no sign-off mode timed the scan capture paths.
     - serious
     - The shift mode leaves ``scan_en`` free, so shift and capture paths are both timed at
       100 MHz.
     - shift-mode setup and hold at SS, TT and FF in the sign-off runs of r03 and r14
   * - DR-16
     - "Engine stopped" was not defined, so a CONST write could change the constants under
       compressions still in flight.
     - serious
     - RUN at 0 ends admission and the engine drains. STATUS.BUSY shows the drain, and CONST
       accesses get SLVERR until BUSY clears.
     - registers, errors, reset_lite
   * - DR-17
     - RUN is written back to 1 while the engine drains, for instance after ``s_axil_aresetn`` in
       mid-traffic. The plan starts the 20-read preload when RUN rises, while the states still in
       their rounds read their round constants in 14 cycles of every slot (every cycle with three
       units). Both need the single port of the constants memory in the same cycles, so either the
       preload or a round constant reads the wrong word.
     - serious
     - The preload starts only when no state is in flight, and ACTIVE follows within one
       compression (3,150 cycles with two units). Finished nodes that wait for the node port do
       not hold it up.
     - reset_lite (RUN written back after a mid-traffic reset, ACTIVE 23 to 2,227 cycles later
       with seeds 1 to 10)
   * - DR-18
     - The constants store selected words 0 and 1 of a round constant with the four-bit round
       index from a ten-entry array, so an index above 9 read an unknown in RTL, which the
       equivalence proof took as free.
     - minor
     - The select is written out over the ten entries and gives zero above them. The outline stays
       fixed.
     - bench, gate-level simulation, coverage, mutants and equivalence in the sign-off run
   * - DR-19
     - A level buffer enabled while ``test_mode`` is 1 survived the mutant check, since the
       test-mode traffic ended before any compression reached a level buffer.
     - minor
     - Each SRAM wrapper asserts that its macro enable stays low in test mode, and the test-mode
       traffic runs two compressions after subtrees that end at levels 1 and 2. The mutant check
       builds mutants without assertions, and the extra accesses reach no port, so the mutant
       stays a listed survivor with its reason in the testbench notes.
     - registers (its assertion fails on the same change in every level buffer, in the RTL bench)
   * - DR-20
     - Global routing left gcell edges over capacity at the state banks' pin edges, in the channel
       between a bank and its pair, and in the die margin under a bank, and detailed routing
       started from it.
     - serious
     - Banks 1.08 um above the core edge, a cell-free channel, M6 straps at 8.64 um, sparse strips
       outside the columns, padded full adders, no repair before global routing, and a stop on
       any overflow before detailed routing (run record r04).
     - the global-route stage and the ECO stage's incremental route, both stopping on overflow
       (r12)
   * - DR-21
     - The outline followed the synthesized cell area, so any RTL change after freeze moved it.
     - minor
     - Die and core are set from the frozen figures in the floorplan settings, and the floorplan
       check compares them.
     - floorplan check (outline) and its broken case with a wider core
   * - DR-22
     - With ``POWER_UNITS`` set by a define in release 2.0's design description, synthesis, the
       equivalence proof, the four-state check and the scan check still read the default of 2. The
       first floorplan then takes release 1.0's outline from a two-unit netlist, the band and slice
       scripts accept any unit count, the proof compares two units with two, and CI passes while
       only the bench runs three units. Setting the default in ``rtl/`` instead changes the frozen
       RTL of release 1.0 and its ECO.
     - serious
     - ``rtl/`` stays byte-identical. Release 2.0 is built from a copy of the tree with
       ``eco/slots.patch`` and a patch of its own that sets the default to 3, and every step reads
       that copy. The band and floorplan checks are told the level's unit count and fail on
       another, and the outline is taken only from a netlist that passes them.
     - the derivative's synthesis log, in which the synthesis script in ``tools/`` prints "power
       units 3, 3 expected for seosan_mtb_three_units" (r18) and stops on any other count,
       ``make test-unit-count``, in which the band and floorplan checks, told three units, must
       fail on release 1.x's two-unit placement on their item power_units, and the equivalence
       proof of the derivative's netlist against the patched copy
       (``make three-units-equivalence``)
   * - DR-23
     - ``rtl/`` is release 1.0, which maps nothing at 0x018, so a derivative built from it answers
       a SLOTS read with SLVERR and a driver written for release 1.1 fails.
     - serious
     - Release 2.0 is release 1.1 with three units, built on the tree with ``eco/slots.patch``,
       and runs release 1.1's testbench. ID stays 0x4D544231, so the top, not software, knows which
       release a slice is.
     - registers run on the derivative with ``+power_units=3`` (SLOTS reads, SLVERR at 0x01C),
       passed in r19
   * - DR-24
     - The sign-off command bars a netlist at 1.5 times the setting ``cells``, so 130,000 bars at
       195,000 synthesized cells, not at 130,000 as the plan said.
     - minor
     - The bar is stated as the command computes it (1.5 x 130,000 = 195,000). The setting stays
       at about twice the derivative's own estimate, as for release 1.0.
     - the sign-off command's size check on the derivative's netlist (62,818 standard cells and
       7 SRAMs at r18, against the bar of 195,000), passed in r19
   * - DR-25
     - The three-unit synthesis of r01 had 10,390 registers, so 16 balanced chains hold 649 or 650
       flops, not about 640 as the plan estimated.
     - minor
     - The chain budget is 649 to 650 flops. The derivative's first synthesis has 10,385 registers
       (r18), which gives the same.
     - scan check on the derivative (16 chains of 649 or 650 flops), passed in r19
   * - DR-26
     - In the stalls run no leaf may be taken in the last 2,500 cycles of a node-port stall of
       three compressions and 2,500 cycles. With three units three compressions take 6,300 cycles
       instead of 9,450, and the third leaf beat after the last admission can arrive about 170
       cycles before that window opens (2,280 with two units). A few idle channel slots or one leaf
       pause across the readmissions put it inside, and a correct design fails with "leaves taken
       with all state slots full".
     - minor
     - None in the testbench, which is locked with release 1.1. If the run fails on the
       derivative, it is listed in ``tb/pending`` with this cause and the run's lines.
     - the derivative's bench run of ``stalls +seed=2`` with ``+power_units=3``, which passed in
       r19 on the RTL and both netlists, so ``tb/pending`` lists nothing
   * - DR-27
     - The plan chose the register groups to gate as if every unit's gate were open in nearly every
       cycle. The workload moves a leaf and a node about once in 140 cycles and the mixing layer
       works about one cycle in 14, so the gates of the streams and the mixing layer are closed
       most of the time already, and gating the stream registers again would count about 1.7 mW
       twice. The thread registers of the power units, which hold behind a gate that is nearly
       always open, were missing, and the lane and staging words alone give about 1.4 mW of the
       6.41 mW needed.
     - serious
     - The duty of every gate of release 2.0 and the load duty of every register group behind the
       busy gates were measured on the workload first, and a group gets a gate of its own only
       where its unit's gate is open while the group holds. The power units and the lane were open
       in 95.68% to 97.24% of cycles, and the mixing layer, loader, streams, register file and
       preload in 21.11% or less, so release 2.1 gates the 72 thread words, the 32 lane words and
       the 16 constants words, and no stream or mixing-layer group. The same run found 21.18 mW on
       the SRAMs' clock pins, so each SRAM's clock is gated by its enable as well.
     - breakdown run r21 (duty of the eleven gates, load duty of each group, estimate of each
       measure)
   * - DR-28
     - 10% below 64.1 mW is 57.69 mW, so a goal of at most 57.7 mW passes a run that saves only
       9.98%.
     - minor
     - The goal is ``power_mw`` at most 57.69 in release 2.1's own sign-off configuration, with its
       reason.
     - the level's sign-off goals (``power_mw`` at most 57.69). The power check of r26 measured
       41.75 mW on the final layout, and the goals check of the release run r27 passed with
       41.746 mW
   * - DR-29
     - With the gate of lane state word 15 held open, the word still holds its value in the cycle
       in which the mixing layer samples it, and it is written again before the next sample, so
       the function is unchanged and the mutant survives every run. A gate enable without its reset
       term on a word that is written before it is read survives the same way.
     - minor
     - No stuck enable is taken to change the function. The testbench is locked, so these mutants
       are listed here as equivalent, with their reasons:

       * the SRAM gate's enable stuck at 1 in any of the three wrappers. The macro's ``ce_in``
         still carries the access enable, a macro acts only on an edge with ``ce_in`` asserted,
         and its model changes read data only on a read, so the extra edges cost power only.
       * the reset term taken out of any word gate of the power units, the lane or the constants
         store. These words have no reset value, and each is loaded before it is read after every
         reset, so nothing reads what the edges during reset load.
       * the enable of the gate of lane state word 15 alone, or of constants staging word 15 alone,
         stuck at 1. Each is the last word of its group to load, it is read in the next cycle at the
         edge at which the open gate would load it again, and it loads again before its next read.

       The mutant check changes a source line, and the line of each kind of word gate sets every
       gate of its loop. Stuck at 1 there, it lets words be overwritten before they are read, so the
       result changes.
     - the level's mutant check in r24 and in the release run r27 (28 of 30 caught, 20 of 20 in
       control logic). Its two
       survivors are release 2.0's (``leaf_count_q`` bit 3 and the level-buffer enable while
       ``test_mode`` is 1), and neither is a gate enable
   * - DR-30
     - A scan hop from word w to word w + 1 of one band launches through one gate's branch and
       captures through another's, with OCV on both, where release 2.0 had +2.3 ps of hold at FF.
       The lane words alone have up to 465 such hops. Taking out a hold multiplexer shortens the
       257 leaf-input paths, whose minimum input delay is zero, and hold repair puts a buffer back.
     - minor
     - Scan order and gate placement are chosen together. The chains are ordered by nearest
       neighbour with 10 um added to a hop onto another gate's flops, and each gate is centred on
       its clock pins before the clock tree is built. The streams get no new gate (DR-27), so the
       leaf-input paths keep their multiplexers. Hold buffers are counted before and after, with
       the leaf-port buffers apart.
     - hold slack at FF in ``func`` (+3.8 ps, on a leaf-stream input) and ``shift`` (+3.9 ps, on a
       scan hop) in r26, and the hold-buffer count by cause on r26's routed netlist: 1,167 in all,
       343 on scan hops, 390 on leaf ports, 373 at SRAM inputs and 61 on other paths. Release 2.0
       had 2,164 hold buffers, 1,528 of them on scan hops and 394 on leaf ports (r21). Release
       2.1's routed layout in r22 had 1,085, and its chains 1,138 hops across gates.
   * - DR-31
     - About 2,700 hold multiplexers go and about a hundred gates come, some 1.5 points of release
       2.0's core, so in release 2.0's outline the netlist would start near 46.5% and fail the
       utilization check, while no logic may be added to reach a size.
     - minor
     - The outline is derived again at 48% and 1.3:1 from release 2.1's own netlist (8,419.4 um^2
       of cells, which would start at 45.6% in release 2.0's outline) and fixed at its first
       floorplan that passed the band and floorplan checks: core 186.408 x 143.37 um, die 188.568
       x 145.53 um. Pin sides, layers and order and the macro arrangement are kept, and the top
       takes the new pin positions from the integration notes.
     - utilization and floorplan checks of the level, 47.7% at the first floorplan (r22), and in
       r26 on the final layout, 47.72% at the floorplan and 56.51% routed, with every floorplan
       item passed
   * - DR-32
     - The plan's clocking section put a gate on each power thread, while release 2.0 has one gate
       per unit, eleven in all, so a gate count or a saving taken from the plan would be wrong.
     - minor
     - The count and the enables are taken from release 2.0's netlist (eleven gates), and the
       specification names the gates as built, 138 in release 2.1, 72 of them on the thread words.
     - breakdown run r21 (the eleven gates of release 2.0 with their registers and duty)
   * - DR-33
     - The node output register and the slot release load on ``m_node_tready``, which arrives 400 ps
       into the 889 ps cycle. A gate clocks earlier than its flops, so its branch delay comes off
       the 489 ps that are left.
     - minor
     - Each gate enable is traced back through logic to ports and registers in the routed netlist
       of r22, and the specification names every enable that depends on a port: the node stream
       (``m_node_tready``), the leaf stream (``s_leaf_tvalid``) and the register file (AXI4-Lite
       valids), none of them a new gate. The SRAM gates see only ``test_mode``, a constant in each
       mode, and the slot release is on the free clock. Each such enable is timed against its
       port's budget with the gate's earlier clock.
     - clock-gating setup and hold checks in both modes of the level's sign-off timing in r26. At
       the three gates whose enables depend on ports, setup at SS is +41.3 ps or more and hold at
       FF +68.0 ps or more
   * - DR-34
     - The sign-off figure counts the seven SRAMs as a fixed 16.0 mW. Scaling all of release 2.1's
       41.75 mW gives 41.75 x 889/833 x 1.05 = 46.78 mW, which leaves 30.78 mW to the cells, clock
       tree and wires. That is 12% more energy a compression than release 2.1's 25.75 mW at 889 ps,
       where 5% was meant.
     - serious
     - Only the part outside the SRAMs scales with the clock. The goal is ``power_mw`` at most
       44.85 (16.0 + 25.75 x 889/833 x 1.05) in the level's sign-off configuration
       (``signoff/seosan_mtb_fast.toml``), with its reason.
     - the level's sign-off goals (``power_mw`` at most 44.85) and its power breakdown
       (``make fast-power-breakdown``)
   * - DR-35
     - The constants memory is read in every cycle into the 14-word staging register, so the
       register holds one whole round constant in only one cycle of each slot. A fourth lane stage
       and a third mixing stage ahead of the constant add would move that add three cycles later.
       With the preload at release 2.1's phase, words 2 to 4 would then hold the next state's
       constant, and every compression would be wrong.
     - serious
     - A change of latency re-derives the slot schedule, the state-bank access table and the read
       phase of the constants memory together. Release 2.2's measures change no latency. The
       level's RTL patch duplicates the tree walker's commit per word column of the mixing layer's
       load multiplexer and the mixing layer's constant mask per word, and no third mixing stage,
       fourth lane stage or registered half-sum read was needed. The slot schedule, the state-bank
       access table and the read phase are therefore release 2.1's.
     - known answers and workload (140 and 35,700 cycles) on the level's RTL and both netlists, and
       the slot-level model, which is unchanged
   * - DR-36
     - The plan said that the divider's phase is set when both resets are released at power-on. A
       later joint reset released on the other ``clk`` parity would then put ``clk_lite`` 833 ps
       after the top master's edge, and AXI4-Lite inputs that arrive 980 ps after that edge would
       miss setup by 174 ps.
     - serious against the plan, none in the design
     - The design has had ``clk_lite_phase`` since release 1.0 (DR-13). The divider samples it in
       every ``clk`` cycle through every reset (*Seosan-MTB integration*, section Clocks), so no
       reset can leave ``clk_lite`` in the wrong phase.
     - the joint-reset runs from a random start state on the level, in which the testbench drives
       ``clk_lite_phase`` from a divider of its own
   * - DR-37
     - The plan failed every path with less than 56 ps of slack at 889 ps, which holds on ``clk``
       only. Paths on ``clk_lite`` lose 1,778 - 1,666 = 112 ps, and the AXI4-Lite ports keep
       659 ps inside the block (1,666 - 980 - 27) instead of 771 ps.
     - minor
     - The timing record of release 2.1 at 833 ps (r28, ``make low-power-timing-record
       RECORD_FUNC_SDC=constraints/func_fast.sdc``) times the register file and the AXI4-Lite ports
       as well. The worst AXI4-Lite input path went from +200.2 ps at 889 ps to +88.2 ps at
       833 ps.
     - the timing record of r28 and the level's sign-off slack on ``clk_lite``
   * - DR-38
     - The plan's estimate of 10,800 registers and 675 flops a chain, and its power estimate,
       counted none of the registers of the measures themselves. A third mixing stage alone adds
       496 flops, a registered half-sum read 248 and a fourth lane stage about 124.
     - minor
     - The register, chain and power estimates are restated from the measures chosen. The level
       has 10,416 registers, release 2.1's 10,385 with 16 copies of the commit and 15 of the
       constant mask added, so the 16 scan chains hold 651 flops each. The chain lengths are
       taken from the level's own register count.
     - the scan check's chain lengths (16 chains of 651 flops) and the level's power breakdown
   * - DR-39
     - The plan tied every input of a spare cell to the tie-low cell and left every output open. A
       spare scan flop then has SE tied low and QN without a net, and the stitching step, which
       takes each link of a chain from a flop's QN net, stops at it. With QN given a net, the
       floorplan check's scan-enable item fails on every spare flop, and a shift reads zeros from
       the first spare flop of each chain.
     - serious
     - A spare flop is built as the scan swap builds its flops: SE on ``scan_en``, QN on a net of
       its own with SI held on it until the chains are stitched, and only D on the cluster's
       tie-low net. The chains are stitched through the spare flops like any other register.
     - the floorplan check's scan-enable item and the scan check's shift through all 16 chains on
       the level's database. In r35, none of the 10,634 scan flops lacks ``scan_en``, and all 16
       chains (664 or 665 flops, 218 spare flops among them) shift their pattern in the recorded
       order
   * - DR-40
     - Where the power goal bound, the plan put a cluster's flops behind a clock gate with its
       enable tied high. Such a gate passes every edge, so the flops draw the same clock power and
       the gate adds its own. The timer reads a gate whose enable is held at 1 as passing no edge,
       which leaves those flops unclocked and stops the flow at the unconstrained-endpoint check.
     - minor
     - The fallback is dropped. If the power goal binds, the datapath clusters keep one flop each
       and no 15 um square is left without a spare flop. The goal did not bind, so every cluster
       keeps two flops.
     - the level's power breakdown with the spares apart (``make spares-power-breakdown``) and its
       sign-off goal (``power_mw`` at most 44.85). In r35 the block draws 44.72 mW, only 0.13 mW
       under the goal, of which the spares take 0.692 mW with their share of the clock tree
   * - DR-41
     - A register-file field that ECO 2 builds from a spare flop on ``clk_lite`` and resets from
       the core reset would not clear on ``s_axil_aresetn`` alone and would clear on ``rst_n``
       alone, against the reset rules of the specification. The testbench's single-reset runs
       with an access right after the reset would fail.
     - minor
     - A spare flop has no reset. An ECO register that needs one builds it in spare gates from its
       own domain's registered reset, ``core_reset_q`` on ``clk`` and ``lite_reset_q`` on
       ``clk_lite``, as *Seosan-MTB integration*, section Release 2.3, states.
     - the testbench's single-reset runs (``reset_core``, ``reset_lite``) on release 2.4's
       synthesized and final netlists, passing in the sign-off's gatesim check of r39. ECO 2's six
       registers are all on ``clk`` and clear from ``core_reset_q``; no ECO register is on
       ``clk_lite``
   * - DR-42
     - Release 2.3 is placed and routed again and its tree gains about 160 sinks, so release
       2.2's clock arrival at SS, the divider's capture offset of ``clk_lite_phase`` and the
       Liberty model no longer hold. A top balanced to release 2.2's figures can lose hold margin.
     - minor
     - The integration notes give release 2.3's own insertion delay per corner and divider offset
       from its clock check, and say that every view is replaced. The tree gained 218 sinks, and
       the divider offset at SS is 220.5 ps against 219.1 ps for release 2.2.
     - the level's clock check at SS, TT and FF (``make spares-clock-check``) and its views check
       (``make spares-views-check``), both passing in r35
   * - DR-43
     - The plan put clusters in logic rows between the bit bands. The bands are contiguous boxes
       of ten rows that hold logic besides their sliced registers, so there are no such rows. The
       rule would have left the lower 84 um of the datapath without spares and failed the
       coverage check across the multiplier columns and the mixing layer.
     - minor
     - Clusters follow the grid inside the bands as well. The band check judges only the sliced
       registers.
     - the spare coverage check and the band check on the level's routed database. In r35 every
       one of 1,107,724 sites lies within 20 um of each spare type, and all 1,877 items of the
       band check pass
   * - DR-44
     - PEAK's next state is the greater of PEAK and COUNT, and the read-data register samples COUNT
       and the PEAK registers in the same ``clk`` cycle. When COUNT reaches a new maximum at the
       sampled edge, a read of the registers gives COUNT 8 with PEAK 7. A slot is 14 cycles, so a
       core reset released on one ``clk_lite`` parity puts every new maximum on a sampled cycle.
     - serious
     - The read takes the registers' next state, which holds the maximum with the sampled cycle's
       count and is 0 while ``core_reset_q`` is 1, so PEAK also reads 0 exactly while CORE_RESET
       is 1.
     - the patched testbench's check of PEAK against the COUNT of the same read on every SLOTS
       read, with back-to-back reads during a fill after core resets released on both parities
       (``registers`` run). A copy of the RTL that reads the registers fails that run 15 times
   * - DR-45
     - Release 2.3 sets ``dont_touch`` on every spare gate, tie cell and tie net, and the database
       refuses to connect or disconnect a pin of such an instance or net, so the first edit, a
       spare flop's D taken off its tie net, ends the stage.
     - serious
     - The ECO stage clears ``dont_touch`` on each used spare and each tie net that it edits, makes
       the change, and sets it again on the used gates and on the tie nets, which still tie the
       unused spares.
     - the ECO stage's log on every build, and the sign-off's frozen check with 0 cells resized in
       r38 and r39
   * - DR-46
     - The plan had the map and its check read a committed gate netlist of the patch, and committed
       netlists are out of scope.
     - serious
     - The patch's logic is committed as RTL (``eco/peak_logic.sv``) with its mapping constraints,
       and the build maps it onto the spare types by synthesis. The map and its check read that
       build product, the committed spare map and the traced nets.
     - CI's step for release 2.4, which maps the patch and runs the ECO map check and its four
       broken maps from a clean checkout with no gate netlist under ``eco/`` or ``doc/``
   * - DR-47
     - Mapped onto the spare mix with inverted flop outputs, the change needs 37 to 49 gates before
       any hold buffer, and rebuilding a merged slot count costs about 16 more, over the budget of
       60.
     - serious
     - A script traces the count, the read select and the read-data next state on release 2.3's
       database before any layout work. The count and the read acceptance exist as nets; the
       select is rebuilt from the acceptance, the decode of address bits 11:4 and bits 3 and 2.
       The mapping has 47 gates and two hold buffers.
     - the trace (``make eco2-trace``, held to ``doc/eco2_nets.csv``) and the ECO map check's
       budget item, 6 registers of 8 and 49 gates of 60 in r39
   * - DR-48
     - The checks that release 1.1 added compare whole SLOTS words, at most 32 on every read, 0 at
       the end of each run and exactly 32 when full, so every run fails once PEAK is 1 or more.
     - minor
     - The patch narrows them to COUNT in bits 5:0, keeps bits 7:6 and 31:14 at 0 and adds the
       PEAK checks. No other check is removed or loosened.
     - all twelve runs of the patched testbench on the RTL and both netlists, passing in r39
   * - DR-49
     - The spare flops arrive at 230.9 ps at SS, 43 ps before the latest ``clk`` sink, and a path
       from them into the read-data register at about 320 ps needs about 125 ps of data delay at SS
       and 54 ps at FF. The sign-off judges hold at SS as well.
     - minor
     - The stage judges hold at SS and FF before routing, with no wire on the touched nets, and puts
       a spare buffer in front of a multiplexer input whose path misses the margin. Two buffers were
       needed. The later clock leaf was not.
     - the level's sign-off slack at SS and FF in r39
   * - DR-50
     - On an ECO route the router also moves neighbouring wires and clock trunks, and the frozen
       clock-tree item compares cells, places and sinks, not wires, so release 2.3's insertion
       delay and divider offset need not hold.
     - minor
     - Release 2.4 gives its own insertion delay per corner and divider offset, from its own clock
       check.
     - the level's clock check at SS, TT and FF and its views check, both passing in r39
   * - DR-51
     - Taking the spares nearest the register file leaves some sites about 20 to 29 um from a free
       MAJ, OR2, AOI22 or AND2.
     - minor
     - The 20 um rule stays one of release 2.3's base, and release 2.4's spare check reports the
       free spares' reach per type.
     - release 2.4's spare check in r39, whose reach lines give the sites beyond 20 um of a free
       spare per type
   * - DR-52
     - A map check that reads only committed files passes even if a rebuilt release 2.3 placed its
       clusters elsewhere.
     - minor
     - The ECO stage compares each used spare's cell and place on the database with the spare map
       and the ECO map, and each traced net and its driver with the trace, and stops on any
       difference.
     - the ECO stage's first step on every build, and the spare check's used-spares item with its
       broken case
   * - DR-53
     - ID stays 0x4D544231 and release 2.3 reads SLOTS bits 13:8 as 0, so software cannot tell the
       releases apart by ID.
     - minor
     - The interface and integration notes state that a read with COUNT above 0 and PEAK at 0 comes
       from release 2.3 or earlier.
     - the integration notes, section Release 2.4, and the patched testbench's PEAK checks
   * - DR-54
     - A subtree of 33 leaves with TLAST on leaf 32 is aborted at V + 2 of the slot in which pair 15
       commits, while its count reads 16, so release 2.4 frees its half there too. The plan named only
       aborts at a pair's commit, and the testbench case did not reach this path.
     - minor
     - The specification gives the fault as an abort while the count reads 16, from the commit or
       from an even TLAST checked at V + 2, and the testbench case adds a subtree of 33 leaves with
       TLAST on leaf 32.
     - run ``framing`` of release 2.5 (``abort_in_flight`` at its end), which fails on release 2.4
       and passes on release 2.5 (r45)
   * - DR-55
     - In the same cases releases 1.0 to 2.4 also take a third leaf of subtree n + 2 about 2,091
       cycles before subtree n's half is free, against the leaf stream's rule.
     - minor
     - The interface names both the leaf stream's and the node stream's rules as broken by those
       releases.
     - the same run, whose leaf check reports the third leaf
   * - DR-56
     - A spare flop's QN already drives the next scan input in release 2.4, so a check that every
       used spare's output is on no net would stop the change.
     - minor
     - The ECO stage judges a spare flop by its D alone, and the specification says so.
     - the ECO stage's first step on every build (r44, r45)

