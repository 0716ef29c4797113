diff --git a/rtl/mtb_axil_regs.sv b/rtl/mtb_axil_regs.sv
index dca2576..b221e70 100644
--- a/rtl/mtb_axil_regs.sv
+++ b/rtl/mtb_axil_regs.sv
@@ -34,7 +34,8 @@ module mtb_axil_regs (
   input  logic        busy,
   input  logic [2:0]  error_flags,
   input  logic [31:0] root_count,
-  input  logic [31:0] node_count
+  input  logic [31:0] node_count,
+  input  logic [5:0]  slot_count
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4D54_4231;
@@ -46,6 +47,7 @@ module mtb_axil_regs (
   localparam logic [9:0] OFFSET_ERROR = 10'h003;
   localparam logic [9:0] OFFSET_ROOTS = 10'h004;
   localparam logic [9:0] OFFSET_NODES = 10'h005;
+  localparam logic [9:0] OFFSET_SLOTS = 10'h006;
 
   localparam logic [8:0] CORE_ERROR_CLEAR = 9'h100;
 
@@ -114,7 +116,7 @@ module mtb_axil_regs (
 
   assign write_offset = awaddr[11:2];
   assign write_const = awaddr[11:10] == 2'b01;
-  assign write_mapped = write_offset <= OFFSET_NODES;
+  assign write_mapped = write_offset <= OFFSET_SLOTS;
   assign const_blocked = run_q | busy | core_in_reset;
   assign const_write_bad = (wstrb != 4'b1111) | (wdata >= 32'h7FFF_FFFF);
 
@@ -160,6 +162,7 @@ module mtb_axil_regs (
         OFFSET_ERROR: read_value = {29'd0, error_flags};
         OFFSET_ROOTS: read_value = root_count;
         OFFSET_NODES: read_value = node_count;
+        OFFSET_SLOTS: read_value = {26'd0, slot_count & {6{~core_in_reset}}};
         default: read_error = 1'b1;
       endcase
     end
diff --git a/rtl/mtb_state_store.sv b/rtl/mtb_state_store.sv
index 423e26d..120b33e 100644
--- a/rtl/mtb_state_store.sv
+++ b/rtl/mtb_state_store.sv
@@ -52,7 +52,8 @@ module mtb_state_store
   output logic                         node_last,
 
   output logic                         occupied,
-  output logic                         in_flight
+  output logic                         in_flight,
+  output logic [5:0]                   slot_count
 );
 
   localparam int SLOT_CYCLES = POWER_CHAIN_CYCLES / (THREADS_PER_UNIT * POWER_UNITS);
@@ -321,6 +322,7 @@ module mtb_state_store
 
   assign occupied = alloc_pointer_q != release_pointer_q;
   assign in_flight = alloc_pointer_q != finish_pointer_q;
+  assign slot_count = alloc_pointer_q - release_pointer_q;
 
   // finished node from bank 1: context, level and index within the subtree's half
   always_ff @(posedge clk) begin
diff --git a/rtl/seosan_mtb.sv b/rtl/seosan_mtb.sv
index d04009a..6f5fea5 100644
--- a/rtl/seosan_mtb.sv
+++ b/rtl/seosan_mtb.sv
@@ -90,6 +90,7 @@ module seosan_mtb
   // scheduler, walker and loader
   logic                         occupied;
   logic                         in_flight;
+  logic [5:0]                   slot_count;
   logic                         admit_open;
   logic                         fetch_first;
   logic                         fetch_second;
@@ -193,7 +194,8 @@ module seosan_mtb
     .busy             (busy),
     .error_flags      (error_flags),
     .root_count       (root_count),
-    .node_count       (node_count)
+    .node_count       (node_count),
+    .slot_count       (slot_count)
   );
 
   mtb_leaf_in u_leaf_in (
@@ -320,7 +322,8 @@ module seosan_mtb
     .node_user          (node_user),
     .node_last          (node_last),
     .occupied           (occupied),
-    .in_flight          (in_flight)
+    .in_flight          (in_flight),
+    .slot_count         (slot_count)
   );
 
   mtb_const_store u_const_store (
diff --git a/tb/README.rst b/tb/README.rst
index c509f26..ac7adea 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -18,7 +18,8 @@ that its children came first and that its leaves had been taken. A subtree that
 owes every node whose leaves were taken, and an aborted subtree owes the level 1 node of each
 complete pair up to the pair that the aborting beat closes. At the end of each run the bench waits
 for every node that the taken leaves require, lets the engine settle and compares STATUS, ROOTS,
-NODES and ERROR with its own counts.
+NODES and ERROR with its own counts. SLOTS must then read 0, and every read of SLOTS in any run
+must give 32 or less.
 
 Concurrent assertions hold both streams and all AXI4-Lite channels to VALID held until READY with a
 stable payload, and check that ``m_node_tvalid`` and ``s_leaf_tready`` are low in every cycle after
@@ -77,6 +78,16 @@ run                    checks
                        resets with ``test_mode`` set, constants writes and traffic in test
                        mode (not judged), both resets with ``test_mode`` cleared, the
                        constants read back unchanged, and exact nodes after a reload.
+                       Last, SLOTS with ``m_node_tready`` held low and leaves offered. It
+                       rises to exactly 32 and stays there for more than one compression,
+                       with BUSY set and writes of SLOTS ignored. With RUN at 0 the nodes
+                       are then taken one at a time, and a read after each node gives 31
+                       down to 0, with BUSY set exactly while SLOTS is not 0. After a
+                       restart, SLOTS reads 0 in a core reset taken with slots occupied
+                       and in the first read after it. A core reset is then swept over
+                       eight cycles of a SLOTS read and of a STATUS read launched alike.
+                       The bench takes both to sample the same cycle, so SLOTS must read 0
+                       where STATUS shows CORE_RESET and must not where it does not.
 ``errors``             Early TLAST, missing TLAST, non-canonical words, CONST access while
                        running, a stop in mid-subtree with ``s_leaf_tready`` low within three
                        cycles, drain until BUSY falls, no node while stopped, and a restart
diff --git a/tb/seosan_mtb_tb.sv b/tb/seosan_mtb_tb.sv
index 42bc1f2..5a927c0 100644
--- a/tb/seosan_mtb_tb.sv
+++ b/tb/seosan_mtb_tb.sv
@@ -14,6 +14,7 @@ module seosan_mtb_tb;
   localparam logic [11:0] ERROR_ADDRESS = 12'h00c;
   localparam logic [11:0] ROOTS_ADDRESS = 12'h010;
   localparam logic [11:0] NODES_ADDRESS = 12'h014;
+  localparam logic [11:0] SLOTS_ADDRESS = 12'h018;
   localparam logic [11:0] CONST_ADDRESS = 12'h400;
   localparam logic [31:0] ID_VALUE = 32'h4d54_4231;
 
@@ -25,6 +26,8 @@ module seosan_mtb_tb;
   localparam int ERROR_TLAST_MISSING = 1;
   localparam int ERROR_NONCANONICAL = 2;
 
+  localparam int STATE_SLOTS = 32;
+
   localparam int RESET_CYCLES = 4;
   localparam int AXI_TIMEOUT = 4000;
 
@@ -943,6 +946,9 @@ module seosan_mtb_tb;
       end
       completed = 1'b1;
       master_busy = 1'b0;
+      if (address[11:2] == SLOTS_ADDRESS[11:2] && response === OKAY && data > STATE_SLOTS) begin
+        bench_fail($sformatf("SLOTS reads %h, more than %0d slots", data, STATE_SLOTS));
+      end
     endtask
 
     static task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
@@ -1148,6 +1154,7 @@ module seosan_mtb_tb;
       if ((value[2:0] & ~error_unknown) !== (error_expected & ~error_unknown) || value[31:3] !== '0) begin
         bench_fail($sformatf("ERROR reads %b, expected %b", value[2:0], error_expected));
       end
+      read_expect(SLOTS_ADDRESS, 32'd0, OKAY, "final SLOTS");
     endtask
 
     static task automatic clear_errors(input logic [2:0] flags);
@@ -1372,6 +1379,7 @@ module seosan_mtb_tb;
       read_expect(ERROR_ADDRESS, 32'd0, OKAY, "ERROR after reset");
       read_expect(ROOTS_ADDRESS, 32'd0, OKAY, "ROOTS after reset");
       read_expect(NODES_ADDRESS, 32'd0, OKAY, "NODES after reset");
+      read_expect(SLOTS_ADDRESS, 32'd0, OKAY, "SLOTS after reset");
       read_expect(12'h001, ID_VALUE, OKAY, "ID at offset 1");
       read_expect(12'h003, ID_VALUE, OKAY, "ID at offset 3");
       read_expect(12'h006, 32'd0, OKAY, "CONTROL at offset 6");
@@ -1381,13 +1389,15 @@ module seosan_mtb_tb;
       write_expect(STATUS_ADDRESS, 32'hffff_ffff, 4'hf, OKAY, "STATUS write");
       write_expect(ROOTS_ADDRESS, 32'hffff_ffff, 4'hf, OKAY, "ROOTS write");
       write_expect(NODES_ADDRESS, 32'hffff_ffff, 4'hf, OKAY, "NODES write");
+      write_expect(SLOTS_ADDRESS, 32'hffff_ffff, 4'hf, OKAY, "SLOTS write");
       read_expect(ID_ADDRESS, ID_VALUE, OKAY, "ID after write");
       read_expect(STATUS_ADDRESS, 32'd0, OKAY, "STATUS after write");
       read_expect(ROOTS_ADDRESS, 32'd0, OKAY, "ROOTS after write");
       read_expect(NODES_ADDRESS, 32'd0, OKAY, "NODES after write");
+      read_expect(SLOTS_ADDRESS, 32'd0, OKAY, "SLOTS after write");
 
       // unmapped offsets
-      unmapped = '{12'h018, 12'h01c, 12'h020, 12'h0fc, 12'h100, 12'h3fc, 12'h800, 12'h804, 12'ha5c, 12'hffc};
+      unmapped = '{12'h01f, 12'h01c, 12'h020, 12'h0fc, 12'h100, 12'h3fc, 12'h800, 12'h804, 12'ha5c, 12'hffc};
       foreach (unmapped[n]) begin
         read_expect(unmapped[n], 32'd0, SLVERR, "unmapped read");
         write_expect(unmapped[n], 32'h1234_5678, 4'hf, SLVERR, "unmapped write");
@@ -1471,6 +1481,7 @@ module seosan_mtb_tb;
       write_expect(ERROR_ADDRESS, 32'd7, 4'hf, SLVERR, "ERROR write in core reset");
       read_expect(ERROR_ADDRESS, 32'd0, OKAY, "ERROR read in core reset");
       read_expect(ROOTS_ADDRESS, 32'd0, OKAY, "ROOTS in core reset");
+      read_expect(SLOTS_ADDRESS, 32'd0, OKAY, "SLOTS in core reset");
       read_expect(ID_ADDRESS, ID_VALUE, OKAY, "ID in core reset");
       write_expect(CONTROL_ADDRESS, 32'd1, 4'hf, OKAY, "CONTROL write in core reset");
       leaf_ready_forbidden_from = -1;
@@ -1637,6 +1648,7 @@ module seosan_mtb_tb;
       finish_traffic(scaled(10000));
       scan_use(1);
       scan_use(2);
+      slots_use();
     endtask
 
     // Test mode is entered and left under both resets. In between, constants writes and traffic
@@ -1716,6 +1728,171 @@ module seosan_mtb_tb;
       finish_traffic(scaled(20000));
     endtask
 
+    // With the node port held, SLOTS climbs to 32 and stays there. With RUN at 0 the nodes are
+    // then taken one at a time, and every read waits until the slot of the last node taken is free.
+    static task automatic slots_use();
+      logic [31:0] value;
+      logic [31:0] status;
+      logic [1:0] response;
+      bit completed;
+      logic [31:0] swept [2];
+      bit reset_seen;
+      bit count_seen;
+      int previous;
+      longint start;
+      longint nodes_before;
+
+      // fill with the node port held
+      read_expect(SLOTS_ADDRESS, 32'd0, OKAY, "SLOTS idle");
+      node_stall = 1'b1;
+      step();
+      nodes_before = nodes_since_reset;
+      queue_random_leaves(64, 1'b0, 0);
+      previous = 0;
+      start = cycle;
+      forever begin
+        read_register(SLOTS_ADDRESS, value, "SLOTS while filling");
+        if (int'(value) < previous) begin
+          bench_fail($sformatf("SLOTS fell from %0d to %0d with the node port held", previous, value));
+        end
+        previous = int'(value);
+        if (value == STATE_SLOTS) begin
+          break;
+        end
+        if (cycle - start > 4 * compression_cycles) begin
+          bench_fail($sformatf("SLOTS reads %0d after %0d cycles with the node port held", value, cycle - start));
+          break;
+        end
+        wait_cycles(100);
+      end
+
+      // full for longer than one compression
+      for (int poll = 0; poll < 16; poll++) begin
+        wait_cycles(200);
+        read_expect(SLOTS_ADDRESS, STATE_SLOTS, OKAY, "SLOTS with every slot occupied");
+      end
+      read_register(STATUS_ADDRESS, status, "STATUS with every slot occupied");
+      if (!status[STATUS_BUSY]) begin
+        bench_fail("BUSY low while SLOTS reads 32");
+      end
+      write_expect(SLOTS_ADDRESS, 32'd0, 4'hf, OKAY, "SLOTS write of 0");
+      write_expect(SLOTS_ADDRESS, 32'hffff_ffff, 4'hf, OKAY, "SLOTS write of ones");
+      read_expect(SLOTS_ADDRESS | 12'h2, STATE_SLOTS, OKAY, "SLOTS at offset 2 after writes");
+      if (nodes_since_reset != nodes_before) begin
+        bench_fail("node taken while the node port was held");
+      end
+
+      // one node at a time with RUN at 0
+      set_run(1'b0);
+      wait_status(STATUS_ACTIVE, 1'b0, 100, "ACTIVE after a stop with every slot occupied");
+      read_expect(SLOTS_ADDRESS, STATE_SLOTS, OKAY, "SLOTS after a stop");
+      for (int expected = STATE_SLOTS - 1; expected >= 0; expected--) begin
+        start = cycle;
+        while (!m_node_tvalid && cycle - start < compression_cycles) begin
+          step();
+        end
+        nodes_before = nodes_since_reset;
+        m_node_tready_drive = 1'b1;
+        step();
+        if (nodes_since_reset != nodes_before + 1) begin
+          bench_fail($sformatf("%0d nodes taken in one cycle of m_node_tready", nodes_since_reset - nodes_before));
+        end
+        wait_cycles(2);
+        read_expect(SLOTS_ADDRESS, 32'(expected), OKAY, "SLOTS after one node");
+        read_register(STATUS_ADDRESS, status, "STATUS after one node");
+        if (status[STATUS_BUSY] !== (expected != 0)) begin
+          bench_fail($sformatf("BUSY %b while SLOTS reads %0d", status[STATUS_BUSY], expected));
+        end
+      end
+
+      // core reset with slots occupied, and a read in its first cycle
+      queue_random_leaves(32, 1'b0, 0);
+      start_engine();
+      start = cycle;
+      forever begin
+        read_register(SLOTS_ADDRESS, value, "SLOTS after the restart");
+        if (value >= 8) begin
+          break;
+        end
+        if (cycle - start > compression_cycles) begin
+          bench_fail($sformatf("SLOTS reads %0d one compression after the restart", value));
+          break;
+        end
+      end
+      step();
+      rst_n_drive = 1'b0;
+      step();
+      leaf_source_reset();
+      wait_cycles(RESET_CYCLES);
+      read_register(STATUS_ADDRESS, status, "STATUS in a core reset with slots occupied");
+      if (!status[STATUS_CORE_RESET]) begin
+        bench_fail("CORE_RESET low with rst_n held low");
+      end
+      read_expect(SLOTS_ADDRESS, 32'd0, OKAY, "SLOTS in a core reset with slots occupied");
+      step();
+      rst_n_drive = 1'b1;
+      node_forbidden_until = cycle + compression_cycles;
+      queue_random_leaves(32, 1'b0, 0);
+      leaf_offer();
+      node_stall = 1'b0;
+      m_node_tready_drive = 1'b1;
+      axil_read(SLOTS_ADDRESS, value, response, completed, 1'b1);
+      if (!completed || response !== OKAY || value !== 32'd0) begin
+        bench_fail($sformatf("first SLOTS read after a core reset gave %h %b", value, response));
+      end
+
+      // A SLOTS read and a STATUS read launched alike are taken to sample the same cycle. A core
+      // reset swept across both reaches the first cycle in which STATUS shows CORE_RESET, where
+      // SLOTS must read 0 although the slot pointers clear only one cycle later.
+      node_stall = 1'b1;
+      reset_seen = 1'b0;
+      count_seen = 1'b0;
+      for (int offset = 0; offset < 8; offset++) begin
+        queue_random_leaves(16, 1'b0, 0);
+        start = cycle;
+        forever begin
+          read_register(SLOTS_ADDRESS, value, "SLOTS before a swept reset");
+          if (value != 0) begin
+            break;
+          end
+          if (cycle - start > 1000) begin
+            bench_fail("SLOTS still 0 with leaves offered after a core reset");
+            break;
+          end
+        end
+        for (int pass = 0; pass < 2; pass++) begin
+          lite_edge_wait();
+          fork
+            begin
+              step();
+              axil_read(pass == 0 ? SLOTS_ADDRESS : STATUS_ADDRESS, swept[pass], response, completed, 1'b1);
+            end
+            begin
+              step();
+              wait_cycles(offset);
+              apply_reset(1'b1, 1'b0, RESET_CYCLES);
+            end
+          join
+          if (!completed || response !== OKAY) begin
+            bench_fail($sformatf("read across a core reset at offset %0d answered %b", offset, response));
+          end
+        end
+        if (swept[1][STATUS_CORE_RESET] ? swept[0] !== 32'd0 : swept[0] === 32'd0) begin
+          bench_fail($sformatf("SLOTS reads %0d across a core reset at offset %0d, where STATUS reads %h", swept[0],
+                               offset, swept[1]));
+        end
+        reset_seen = reset_seen | swept[1][STATUS_CORE_RESET];
+        count_seen = count_seen | !swept[1][STATUS_CORE_RESET];
+      end
+      if (!reset_seen || !count_seen) begin
+        bench_fail("the reset sweep across SLOTS reads did not reach both sides of the reset");
+      end
+
+      node_stall = 1'b0;
+      queue_random_leaves(32, 1'b0, 0);
+      finish_traffic(scaled(20000));
+    endtask
+
     // framing errors, stop and drain, and constants access while running
     static task automatic test_errors();
       logic [31:0] status_before;
