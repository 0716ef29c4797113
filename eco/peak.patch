diff -ruN base/rtl/mtb_axil_regs.sv tree/rtl/mtb_axil_regs.sv
--- base/rtl/mtb_axil_regs.sv	2026-12-27 06:21:08.978718519 +0000
+++ tree/rtl/mtb_axil_regs.sv	2026-12-27 06:21:09.221835344 +0000
@@ -35,7 +35,8 @@
   input  logic [2:0]  error_flags,
   input  logic [31:0] root_count,
   input  logic [31:0] node_count,
-  input  logic [5:0]  slot_count
+  input  logic [5:0]  slot_count,
+  input  logic [5:0]  slot_peak
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4D54_4231;
@@ -162,7 +163,7 @@
         OFFSET_ERROR: read_value = {29'd0, error_flags};
         OFFSET_ROOTS: read_value = root_count;
         OFFSET_NODES: read_value = node_count;
-        OFFSET_SLOTS: read_value = {26'd0, slot_count & {6{~core_in_reset}}};
+        OFFSET_SLOTS: read_value = {18'd0, slot_peak, 2'd0, slot_count & {6{~core_in_reset}}};
         default: read_error = 1'b1;
       endcase
     end
diff -ruN base/rtl/mtb_state_store.sv tree/rtl/mtb_state_store.sv
--- base/rtl/mtb_state_store.sv	2026-12-27 06:21:08.978790964 +0000
+++ tree/rtl/mtb_state_store.sv	2026-12-27 06:21:09.221191889 +0000
@@ -53,7 +53,8 @@
 
   output logic                         occupied,
   output logic                         in_flight,
-  output logic [5:0]                   slot_count
+  output logic [5:0]                   slot_count,
+  output logic [5:0]                   slot_peak
 );
 
   localparam int SLOT_CYCLES = POWER_CHAIN_CYCLES / (THREADS_PER_UNIT * POWER_UNITS);
@@ -324,6 +325,16 @@
   assign in_flight = alloc_pointer_q != finish_pointer_q;
   assign slot_count = alloc_pointer_q - release_pointer_q;
 
+  // greatest slot count since the core reset
+  // The register file reads the next state, so that a read includes the count of the cycle it samples.
+  logic [5:0] peak_q;
+
+  assign slot_peak = reset ? 6'd0 : (slot_count > peak_q ? slot_count : peak_q);
+
+  always_ff @(posedge clk) begin
+    peak_q <= slot_peak;
+  end
+
   // finished node from bank 1: context, level and index within the subtree's half
   always_ff @(posedge clk) begin
     if (reset) begin
diff -ruN base/rtl/seosan_mtb.sv tree/rtl/seosan_mtb.sv
--- base/rtl/seosan_mtb.sv	2026-12-27 06:21:08.978624032 +0000
+++ tree/rtl/seosan_mtb.sv	2026-12-27 06:21:09.221564917 +0000
@@ -91,6 +91,7 @@
   logic                         occupied;
   logic                         in_flight;
   logic [5:0]                   slot_count;
+  logic [5:0]                   slot_peak;
   logic                         admit_open;
   logic                         fetch_first;
   logic                         fetch_second;
@@ -196,7 +197,8 @@
     .error_flags      (error_flags),
     .root_count       (root_count),
     .node_count       (node_count),
-    .slot_count       (slot_count)
+    .slot_count       (slot_count),
+    .slot_peak        (slot_peak)
   );
 
   mtb_leaf_in u_leaf_in (
@@ -325,7 +327,8 @@
     .node_last          (node_last),
     .occupied           (occupied),
     .in_flight          (in_flight),
-    .slot_count         (slot_count)
+    .slot_count         (slot_count),
+    .slot_peak          (slot_peak)
   );
 
   mtb_const_store u_const_store (
diff -ruN base/tb/README.rst tree_tb/tb/README.rst
--- base/tb/README.rst	2026-12-27 06:21:08.981114395 +0000
+++ tree_tb/tb/README.rst	2026-12-27 06:32:33.196787218 +0000
@@ -18,8 +18,13 @@
 owes every node whose leaves were taken, and an aborted subtree owes the level 1 node of each
 complete pair up to the pair that the aborting beat closes. At the end of each run the bench waits
 for every node that the taken leaves require, lets the engine settle and compares STATUS, ROOTS,
-NODES and ERROR with its own counts. SLOTS must then read 0, and every read of SLOTS in any run
-must give 32 or less.
+NODES and ERROR with its own counts. COUNT in SLOTS must then read 0.
+
+Every read of SLOTS in any run is held to the register model. COUNT (bits 5:0) and PEAK (bits
+13:8) are at most 32, bits 7:6 and 31:14 read 0, and PEAK is not below the COUNT of the same read.
+The model keeps the greatest COUNT and PEAK read since the bench last drove ``rst_n`` low, and PEAK
+must not be below either. A read that spans a core reset may have sampled either side of it, so it
+is held to its own COUNT only and does not raise these maxima.
 
 Concurrent assertions hold both streams and all AXI4-Lite channels to VALID held until READY with a
 stable payload, and check that ``m_node_tvalid`` and ``s_leaf_tready`` are low in every cycle after
@@ -78,16 +83,23 @@
                        resets with ``test_mode`` set, constants writes and traffic in test
                        mode (not judged), both resets with ``test_mode`` cleared, the
                        constants read back unchanged, and exact nodes after a reload.
-                       Last, SLOTS with ``m_node_tready`` held low and leaves offered. It
+                       Last, SLOTS with ``m_node_tready`` held low and leaves offered. COUNT
                        rises to exactly 32 and stays there for more than one compression,
-                       with BUSY set and writes of SLOTS ignored. With RUN at 0 the nodes
-                       are then taken one at a time, and a read after each node gives 31
-                       down to 0, with BUSY set exactly while SLOTS is not 0. After a
-                       restart, SLOTS reads 0 in a core reset taken with slots occupied
-                       and in the first read after it. A core reset is then swept over
-                       eight cycles of a SLOTS read and of a STATUS read launched alike.
-                       The bench takes both to sample the same cycle, so SLOTS must read 0
-                       where STATUS shows CORE_RESET and must not where it does not.
+                       with PEAK at 32, BUSY set and writes of SLOTS ignored. With RUN at 0
+                       the nodes are then taken one at a time, and a read after each node
+                       gives COUNT 31 down to 0 with PEAK still 32, and BUSY set exactly
+                       while COUNT is not 0. After a restart, COUNT and PEAK read 0 in a
+                       core reset taken with slots occupied and in the first read after
+                       it. A core reset is then swept over eight cycles of a SLOTS read
+                       and of a STATUS read launched alike. The bench takes both to sample
+                       the same cycle, so COUNT and PEAK must read 0 where STATUS shows
+                       CORE_RESET and COUNT must not where it does not. Then ``rst_n`` is
+                       released once on each ``clk_lite`` parity, and SLOTS is read back
+                       to back from the first cycle after the reset until the slots are
+                       full. The first read gives PEAK 0, and PEAK never falls between
+                       reads. A slot is an even number of cycles, so on one of the two
+                       parities every new COUNT appears in a cycle that a read samples,
+                       and PEAK must already include it there.
 ``errors``             Early TLAST, missing TLAST, non-canonical words, CONST access while
                        running, a stop in mid-subtree with ``s_leaf_tready`` low within three
                        cycles, drain until BUSY falls, no node while stopped, and a restart
@@ -96,10 +108,17 @@
                        a CONST read, and twice in mid-traffic. The first access on each port
                        follows in the first cycle after the reset, counters and flags read 0,
                        no node from before the reset appears and the leaves sent after it
-                       give exact nodes.
+                       give exact nodes. The preload holds off admission for 23 cycles, so
+                       the SLOTS read that follows the first STATUS read gives COUNT and
+                       PEAK 0.
 ``reset_lite``         The same with ``s_axil_aresetn``: abandoned transactions, RUN cleared,
                        nothing in flight lost, and the traffic resumes after RUN is written.
-``reset_both``         The same with both resets together.
+                       PEAK read after each mid-traffic reset is not below PEAK read just
+                       before it. At the end, with the engine idle, a SLOTS read in the
+                       first cycle after ``s_axil_aresetn`` gives COUNT 0 and the PEAK read
+                       before the reset.
+``reset_both``         As ``reset_core`` with both resets together. The SLOTS read after each
+                       mid-traffic reset gives COUNT and PEAK 0.
 ``reset_backpressure`` ``rst_n`` while ``m_node_tready`` is held low with nodes waiting. No
                        node appears within one compression of the reset and the next subtree
                        is exact.
@@ -112,12 +131,17 @@
 ``workload``           Six subtrees and half of a seventh back to back without stalls. Prints
                        ``FIGURE root_cycles`` (mean of the four root intervals from the
                        second root to the sixth, rounded up) and ``FIGURE compression_cycles``
-                       (that mean over 255, rounded up), and fails above the goals.
+                       (that mean over 255, rounded up), and fails above the goals. PEAK
+                       must end at 16, the value that the slot schedule gives.
 ====================== ====================================================================
 
 The workload measures up to the sixth root. The half subtree behind it keeps the lane full until
 then, while a last subtree with nothing behind it would finish faster than the steady state.
 
+In the workload the 15 channels hold one state each. In every slot the channel that finishes a
+compression admits the next state, whose slot is occupied a few cycles before the finished state's
+slot is released after its node leaves, so COUNT reaches 16 in every slot and never 17.
+
 Carry pairs
 -----------
 
diff -ruN base/tb/seosan_mtb_tb.sv tree_tb/tb/seosan_mtb_tb.sv
--- base/tb/seosan_mtb_tb.sv	2026-12-27 06:21:08.981245030 +0000
+++ tree_tb/tb/seosan_mtb_tb.sv	2026-12-27 06:35:58.865145178 +0000
@@ -27,6 +27,7 @@
   localparam int ERROR_NONCANONICAL = 2;
 
   localparam int STATE_SLOTS = 32;
+  localparam int WORKLOAD_PEAK = 16;
 
   localparam int RESET_CYCLES = 4;
   localparam int AXI_TIMEOUT = 4000;
@@ -247,6 +248,11 @@
   bit lite_at_clk = 1'b0;
   int response_delay = 0;
 
+  // SLOTS since the last core reset
+  int core_reset_epoch = 0;
+  int slots_count_max = 0;
+  int slots_peak_max = 0;
+
   logic [31:0] constants_image [256];
   logic [275:0] node_line [1024];
   logic [259:0] beat_line [1024];
@@ -528,6 +534,9 @@
     end
     if (!rst_n) begin
       scoreboard_clear();
+      core_reset_epoch++;
+      slots_count_max = 0;
+      slots_peak_max = 0;
     end
     if (clk_lite_phase) begin
       lite_monitor();
@@ -873,11 +882,13 @@
     static task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                     output bit completed, input bit aligned = 1'b0);
       int epoch;
+      int core_epoch;
       int waited;
       int held;
       data = 32'hdead_beef;
       response = 2'b11;
       completed = 1'b0;
+      core_epoch = core_reset_epoch;
       if (!aligned) begin
         lite_launch();
       end
@@ -946,11 +957,44 @@
       end
       completed = 1'b1;
       master_busy = 1'b0;
-      if (address[11:2] == SLOTS_ADDRESS[11:2] && response === OKAY && data > STATE_SLOTS) begin
-        bench_fail($sformatf("SLOTS reads %h, more than %0d slots", data, STATE_SLOTS));
+      if (address[11:2] == SLOTS_ADDRESS[11:2] && response === OKAY) begin
+        slots_check(data, core_epoch == core_reset_epoch);
       end
     endtask
 
+    // A read that spans a core reset may have sampled either side of it, so it is held to its own
+    // COUNT only and sets no maximum.
+    static function automatic void slots_check(logic [31:0] data, bit same_reset);
+      int count;
+      int peak;
+      if ($isunknown(data)) begin
+        bench_fail($sformatf("SLOTS reads %h with unknown bits", data));
+        return;
+      end
+      if (data[31:14] !== '0 || data[7:6] !== '0) begin
+        bench_fail($sformatf("SLOTS reads %h, bits 7:6 and 31:14 must read 0", data));
+      end
+      count = int'(data[5:0]);
+      peak = int'(data[13:8]);
+      if (count > STATE_SLOTS || peak > STATE_SLOTS) begin
+        bench_fail($sformatf("SLOTS reads %h, more than %0d slots", data, STATE_SLOTS));
+      end
+      if (peak < count) begin
+        bench_fail($sformatf("SLOTS reads %h, PEAK %0d below COUNT %0d of the same read", data, peak, count));
+      end
+      if (peak < slots_count_max) begin
+        bench_fail($sformatf("SLOTS reads %h, PEAK %0d below COUNT %0d read since the core reset", data, peak,
+                             slots_count_max));
+      end
+      if (peak < slots_peak_max) begin
+        bench_fail($sformatf("SLOTS reads %h, PEAK fell from %0d since the core reset", data, slots_peak_max));
+      end
+      if (same_reset) begin
+        slots_count_max = count > slots_count_max ? count : slots_count_max;
+        slots_peak_max = peak > slots_peak_max ? peak : slots_peak_max;
+      end
+    endfunction
+
     static task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                        input logic [1:0] expected, input string what);
       logic [1:0] response;
@@ -987,6 +1031,22 @@
       end
     endtask
 
+    // COUNT of a SLOTS read, and PEAK unless it is negative
+    static task automatic slots_expect(input logic [11:0] address, input int count, input int peak,
+                                       input string what);
+      logic [31:0] data;
+      logic [1:0] response;
+      bit completed;
+      string expected;
+      expected = peak < 0 ? $sformatf("COUNT %0d", count) : $sformatf("COUNT %0d and PEAK %0d", count, peak);
+      axil_read(address, data, response, completed);
+      if (!completed) begin
+        bench_fail($sformatf("%s: read of 0x%03h not completed", what, address));
+      end else if (response !== OKAY || data[5:0] !== 6'(count) || (peak >= 0 && data[13:8] !== 6'(peak))) begin
+        bench_fail($sformatf("%s: read of 0x%03h gave %h %b, expected %s", what, address, data, response, expected));
+      end
+    endtask
+
     // engine control
 
     static function automatic logic [11:0] const_address(int word);
@@ -1154,7 +1214,7 @@
       if ((value[2:0] & ~error_unknown) !== (error_expected & ~error_unknown) || value[31:3] !== '0) begin
         bench_fail($sformatf("ERROR reads %b, expected %b", value[2:0], error_expected));
       end
-      read_expect(SLOTS_ADDRESS, 32'd0, OKAY, "final SLOTS");
+      slots_expect(SLOTS_ADDRESS, 0, -1, "final SLOTS");
     endtask
 
     static task automatic clear_errors(input logic [2:0] flags);
@@ -1379,7 +1439,7 @@
       read_expect(ERROR_ADDRESS, 32'd0, OKAY, "ERROR after reset");
       read_expect(ROOTS_ADDRESS, 32'd0, OKAY, "ROOTS after reset");
       read_expect(NODES_ADDRESS, 32'd0, OKAY, "NODES after reset");
-      read_expect(SLOTS_ADDRESS, 32'd0, OKAY, "SLOTS after reset");
+      slots_expect(SLOTS_ADDRESS, 0, 0, "SLOTS after reset");
       read_expect(12'h001, ID_VALUE, OKAY, "ID at offset 1");
       read_expect(12'h003, ID_VALUE, OKAY, "ID at offset 3");
       read_expect(12'h006, 32'd0, OKAY, "CONTROL at offset 6");
@@ -1394,7 +1454,7 @@
       read_expect(STATUS_ADDRESS, 32'd0, OKAY, "STATUS after write");
       read_expect(ROOTS_ADDRESS, 32'd0, OKAY, "ROOTS after write");
       read_expect(NODES_ADDRESS, 32'd0, OKAY, "NODES after write");
-      read_expect(SLOTS_ADDRESS, 32'd0, OKAY, "SLOTS after write");
+      slots_expect(SLOTS_ADDRESS, 0, 0, "SLOTS after write");
 
       // unmapped offsets
       unmapped = '{12'h01f, 12'h01c, 12'h020, 12'h0fc, 12'h100, 12'h3fc, 12'h800, 12'h804, 12'ha5c, 12'hffc};
@@ -1481,7 +1541,7 @@
       write_expect(ERROR_ADDRESS, 32'd7, 4'hf, SLVERR, "ERROR write in core reset");
       read_expect(ERROR_ADDRESS, 32'd0, OKAY, "ERROR read in core reset");
       read_expect(ROOTS_ADDRESS, 32'd0, OKAY, "ROOTS in core reset");
-      read_expect(SLOTS_ADDRESS, 32'd0, OKAY, "SLOTS in core reset");
+      slots_expect(SLOTS_ADDRESS, 0, 0, "SLOTS in core reset");
       read_expect(ID_ADDRESS, ID_VALUE, OKAY, "ID in core reset");
       write_expect(CONTROL_ADDRESS, 32'd1, 4'hf, OKAY, "CONTROL write in core reset");
       leaf_ready_forbidden_from = -1;
@@ -1728,8 +1788,9 @@
       finish_traffic(scaled(20000));
     endtask
 
-    // With the node port held, SLOTS climbs to 32 and stays there. With RUN at 0 the nodes are
+    // With the node port held, COUNT climbs to 32 and stays there. With RUN at 0 the nodes are
     // then taken one at a time, and every read waits until the slot of the last node taken is free.
+    // PEAK stays at 32 until the next core reset.
     static task automatic slots_use();
       logic [31:0] value;
       logic [31:0] status;
@@ -1743,7 +1804,7 @@
       longint nodes_before;
 
       // fill with the node port held
-      read_expect(SLOTS_ADDRESS, 32'd0, OKAY, "SLOTS idle");
+      slots_expect(SLOTS_ADDRESS, 0, -1, "SLOTS idle");
       node_stall = 1'b1;
       step();
       nodes_before = nodes_since_reset;
@@ -1752,15 +1813,16 @@
       start = cycle;
       forever begin
         read_register(SLOTS_ADDRESS, value, "SLOTS while filling");
-        if (int'(value) < previous) begin
-          bench_fail($sformatf("SLOTS fell from %0d to %0d with the node port held", previous, value));
+        if (int'(value[5:0]) < previous) begin
+          bench_fail($sformatf("COUNT fell from %0d to %0d with the node port held", previous, value[5:0]));
         end
-        previous = int'(value);
-        if (value == STATE_SLOTS) begin
+        previous = int'(value[5:0]);
+        if (int'(value[5:0]) == STATE_SLOTS) begin
           break;
         end
         if (cycle - start > 4 * compression_cycles) begin
-          bench_fail($sformatf("SLOTS reads %0d after %0d cycles with the node port held", value, cycle - start));
+          bench_fail($sformatf("COUNT reads %0d after %0d cycles with the node port held", value[5:0],
+                               cycle - start));
           break;
         end
         wait_cycles(100);
@@ -1769,15 +1831,15 @@
       // full for longer than one compression
       for (int poll = 0; poll < 16; poll++) begin
         wait_cycles(200);
-        read_expect(SLOTS_ADDRESS, STATE_SLOTS, OKAY, "SLOTS with every slot occupied");
+        slots_expect(SLOTS_ADDRESS, STATE_SLOTS, STATE_SLOTS, "SLOTS with every slot occupied");
       end
       read_register(STATUS_ADDRESS, status, "STATUS with every slot occupied");
       if (!status[STATUS_BUSY]) begin
-        bench_fail("BUSY low while SLOTS reads 32");
+        bench_fail("BUSY low while COUNT reads 32");
       end
       write_expect(SLOTS_ADDRESS, 32'd0, 4'hf, OKAY, "SLOTS write of 0");
       write_expect(SLOTS_ADDRESS, 32'hffff_ffff, 4'hf, OKAY, "SLOTS write of ones");
-      read_expect(SLOTS_ADDRESS | 12'h2, STATE_SLOTS, OKAY, "SLOTS at offset 2 after writes");
+      slots_expect(SLOTS_ADDRESS | 12'h2, STATE_SLOTS, STATE_SLOTS, "SLOTS at offset 2 after writes");
       if (nodes_since_reset != nodes_before) begin
         bench_fail("node taken while the node port was held");
       end
@@ -1785,7 +1847,7 @@
       // one node at a time with RUN at 0
       set_run(1'b0);
       wait_status(STATUS_ACTIVE, 1'b0, 100, "ACTIVE after a stop with every slot occupied");
-      read_expect(SLOTS_ADDRESS, STATE_SLOTS, OKAY, "SLOTS after a stop");
+      slots_expect(SLOTS_ADDRESS, STATE_SLOTS, STATE_SLOTS, "SLOTS after a stop");
       for (int expected = STATE_SLOTS - 1; expected >= 0; expected--) begin
         start = cycle;
         while (!m_node_tvalid && cycle - start < compression_cycles) begin
@@ -1798,10 +1860,10 @@
           bench_fail($sformatf("%0d nodes taken in one cycle of m_node_tready", nodes_since_reset - nodes_before));
         end
         wait_cycles(2);
-        read_expect(SLOTS_ADDRESS, 32'(expected), OKAY, "SLOTS after one node");
+        slots_expect(SLOTS_ADDRESS, expected, STATE_SLOTS, "SLOTS after one node");
         read_register(STATUS_ADDRESS, status, "STATUS after one node");
         if (status[STATUS_BUSY] !== (expected != 0)) begin
-          bench_fail($sformatf("BUSY %b while SLOTS reads %0d", status[STATUS_BUSY], expected));
+          bench_fail($sformatf("BUSY %b while COUNT reads %0d", status[STATUS_BUSY], expected));
         end
       end
 
@@ -1811,11 +1873,11 @@
       start = cycle;
       forever begin
         read_register(SLOTS_ADDRESS, value, "SLOTS after the restart");
-        if (value >= 8) begin
+        if (value[5:0] >= 8) begin
           break;
         end
         if (cycle - start > compression_cycles) begin
-          bench_fail($sformatf("SLOTS reads %0d one compression after the restart", value));
+          bench_fail($sformatf("COUNT reads %0d one compression after the restart", value[5:0]));
           break;
         end
       end
@@ -1828,7 +1890,7 @@
       if (!status[STATUS_CORE_RESET]) begin
         bench_fail("CORE_RESET low with rst_n held low");
       end
-      read_expect(SLOTS_ADDRESS, 32'd0, OKAY, "SLOTS in a core reset with slots occupied");
+      slots_expect(SLOTS_ADDRESS, 0, 0, "SLOTS in a core reset with slots occupied");
       step();
       rst_n_drive = 1'b1;
       node_forbidden_until = cycle + compression_cycles;
@@ -1837,13 +1899,13 @@
       node_stall = 1'b0;
       m_node_tready_drive = 1'b1;
       axil_read(SLOTS_ADDRESS, value, response, completed, 1'b1);
-      if (!completed || response !== OKAY || value !== 32'd0) begin
+      if (!completed || response !== OKAY || value[5:0] !== 6'd0 || value[13:8] !== 6'd0) begin
         bench_fail($sformatf("first SLOTS read after a core reset gave %h %b", value, response));
       end
 
       // A SLOTS read and a STATUS read launched alike are taken to sample the same cycle. A core
       // reset swept across both reaches the first cycle in which STATUS shows CORE_RESET, where
-      // SLOTS must read 0 although the slot pointers clear only one cycle later.
+      // COUNT and PEAK must read 0 although the slot pointers clear only one cycle later.
       node_stall = 1'b1;
       reset_seen = 1'b0;
       count_seen = 1'b0;
@@ -1852,7 +1914,7 @@
         start = cycle;
         forever begin
           read_register(SLOTS_ADDRESS, value, "SLOTS before a swept reset");
-          if (value != 0) begin
+          if (value[5:0] != 0) begin
             break;
           end
           if (cycle - start > 1000) begin
@@ -1877,8 +1939,8 @@
             bench_fail($sformatf("read across a core reset at offset %0d answered %b", offset, response));
           end
         end
-        if (swept[1][STATUS_CORE_RESET] ? swept[0] !== 32'd0 : swept[0] === 32'd0) begin
-          bench_fail($sformatf("SLOTS reads %0d across a core reset at offset %0d, where STATUS reads %h", swept[0],
+        if (swept[1][STATUS_CORE_RESET] ? swept[0][13:0] !== 14'd0 : swept[0][5:0] === 6'd0) begin
+          bench_fail($sformatf("SLOTS reads %h across a core reset at offset %0d, where STATUS reads %h", swept[0],
                                offset, swept[1]));
         end
         reset_seen = reset_seen | swept[1][STATUS_CORE_RESET];
@@ -1888,6 +1950,41 @@
         bench_fail("the reset sweep across SLOTS reads did not reach both sides of the reset");
       end
 
+      // A slot is an even number of cycles, so after a core reset released on one clk_lite parity
+      // every new COUNT appears in a cycle that a read samples, and PEAK must already hold it there.
+      // Back-to-back reads during a fill after a release on each parity reach such cycles.
+      for (int parity = 0; parity < 2; parity++) begin
+        while (clk_lite_phase !== 1'(parity)) begin
+          step();
+        end
+        apply_reset(1'b1, 1'b0, RESET_CYCLES);
+        queue_random_leaves(64, 1'b0, 0);
+        leaf_offer();
+        axil_read(SLOTS_ADDRESS, value, response, completed, 1'b1);
+        if (!completed || response !== OKAY || value[5:0] !== 6'd0 || value[13:8] !== 6'd0) begin
+          bench_fail($sformatf("first SLOTS read after a core reset released on parity %0d gave %h %b", parity,
+                               value, response));
+        end
+        previous = 0;
+        start = cycle;
+        while (int'(value[5:0]) != STATE_SLOTS) begin
+          axil_read(SLOTS_ADDRESS, value, response, completed, 1'b1);
+          if (!completed || response !== OKAY) begin
+            bench_fail($sformatf("back-to-back SLOTS read answered %b", response));
+            break;
+          end
+          if (int'(value[13:8]) < previous) begin
+            bench_fail($sformatf("PEAK fell from %0d to %0d between back-to-back reads", previous, value[13:8]));
+          end
+          previous = int'(value[13:8]);
+          if (cycle - start > 4 * compression_cycles) begin
+            bench_fail($sformatf("COUNT reads %0d after %0d cycles of back-to-back reads", value[5:0],
+                                 cycle - start));
+            break;
+          end
+        end
+      end
+
       node_stall = 1'b0;
       queue_random_leaves(32, 1'b0, 0);
       finish_traffic(scaled(20000));
@@ -2057,6 +2154,7 @@
     static task automatic midtraffic_reset(input bit core, input bit lite, input int new_subtrees,
                                            input int new_leaves);
       logic [31:0] data;
+      logic [31:0] slots_before;
       logic [1:0] response;
       bit completed;
       string what;
@@ -2064,6 +2162,9 @@
       while (master_busy) begin
         step();
       end
+      if (!core) begin
+        read_register(SLOTS_ADDRESS, slots_before, {what, ": SLOTS before the reset"});
+      end
       step();
       apply_reset(core, lite, RESET_CYCLES);
       if (core) begin
@@ -2079,6 +2180,16 @@
       if (!completed || response !== OKAY || data[STATUS_CORE_RESET] !== 1'b0) begin
         bench_fail($sformatf("%s: first STATUS read gave %h %b", what, data, response));
       end
+
+      // the preload holds off admission for 23 cycles after a core reset, so no slot is taken yet
+      if (core) begin
+        slots_expect(SLOTS_ADDRESS, 0, 0, {what, ": SLOTS after the core reset"});
+      end else begin
+        read_register(SLOTS_ADDRESS, data, {what, ": SLOTS after s_axil_aresetn"});
+        if (data[13:8] < slots_before[13:8]) begin
+          bench_fail($sformatf("%s: PEAK fell from %0d to %0d", what, slots_before[13:8], data[13:8]));
+        end
+      end
       if (core) begin
         read_expect(NODES_ADDRESS, 32'd0, OKAY, {what, ": NODES after the core reset"});
         read_expect(ROOTS_ADDRESS, 32'd0, OKAY, {what, ": ROOTS after the core reset"});
@@ -2090,6 +2201,10 @@
     endtask
 
     static task automatic test_reset(input bit core, input bit lite);
+      logic [31:0] slots_before;
+      logic [31:0] slots_after;
+      logic [1:0] response;
+      bit completed;
       cycle_limit = scaled(150000);
       power_on();
       load_constants_from_file();
@@ -2108,6 +2223,19 @@
         end
       end
       finish_traffic(scaled(80000));
+
+      // s_axil_aresetn alone with the engine idle leaves PEAK exactly as it was
+      if (lite && !core) begin
+        read_register(SLOTS_ADDRESS, slots_before, "SLOTS before an idle s_axil_aresetn");
+        step();
+        apply_reset(1'b0, 1'b1, RESET_CYCLES);
+        axil_read(SLOTS_ADDRESS, slots_after, response, completed, 1'b1);
+        if (!completed || response !== OKAY || slots_after[5:0] !== 6'd0
+            || slots_after[13:8] !== slots_before[13:8]) begin
+          bench_fail($sformatf("first SLOTS read after an idle s_axil_aresetn gave %h %b, before it %h", slots_after,
+                               response, slots_before));
+        end
+      end
     endtask
 
     // core reset while nodes wait on a stalled port: nothing stale may follow
@@ -2167,6 +2295,7 @@
     // sustained throughput: six subtrees and half of a seventh back to back, measured from the
     // second root to the sixth; the half subtree keeps the lane full until the sixth root
     static task automatic test_workload();
+      logic [31:0] value;
       longint interval_sum;
       longint root_cycles;
       longint cycles_per_compression;
@@ -2180,6 +2309,13 @@
       queue_random_leaves(128, 1'b0, 0);
       start_engine();
       finish_traffic(scaled(310000));
+
+      // 15 states in their rounds, and the one admitted before a finished node's slot is released
+      read_register(SLOTS_ADDRESS, value, "SLOTS after the workload");
+      if (value[13:8] !== 6'(WORKLOAD_PEAK)) begin
+        bench_fail($sformatf("PEAK reads %0d after the workload, the slot schedule gives %0d", value[13:8],
+                             WORKLOAD_PEAK));
+      end
       roots = root_cycle.size();
       for (int n = 1; n < roots; n++) begin
         $display("root %0d at cycle %0d, %0d after the previous one", n + 1, root_cycle[n],
