diff -ruN base/rtl/mtb_tree_walker.sv tree/rtl/mtb_tree_walker.sv
--- base/rtl/mtb_tree_walker.sv	2026-12-28 14:53:22.158937424 +0000
+++ tree/rtl/mtb_tree_walker.sv	2026-12-28 14:53:22.164606314 +0000
@@ -40,7 +40,11 @@
   logic [1:0]                  allocated_q;
   logic [1:0]                  aborted_q;
   logic [1:0][3:0]             number_q;
+  // A context that holds all 15 channels counts 16 states for two cycles, because an admission into a
+  // channel commits before the channel's old state leaves the count with finish. The count's fifth bit
+  // is a register of its own, so that the four below keep the names that release 2.4's netlist gives them.
   logic [1:0][3:0]             inflight_q;
+  logic [1:0]                  inflight_top_q;
   logic                        older_q;
   logic [3:0]                  next_number_q;
 
@@ -339,7 +343,7 @@
     for (int c = 0; c < 2; c++) begin
       release_context[c] = allocated_q[c] &
                            ((finish & (finish_context == 1'(c)) & (finish_level == 4'd8)) |
-                            (aborted_q[c] & (inflight_q[c] == 4'd0)));
+                            (aborted_q[c] & ({inflight_top_q[c], inflight_q[c]} == 5'd0)));
     end
   end
 
@@ -349,6 +353,7 @@
       aborted_q <= '0;
       number_q <= '0;
       inflight_q <= '0;
+      inflight_top_q <= '0;
       older_q <= 1'b0;
     end else begin
       for (int c = 0; c < 2; c++) begin
@@ -357,6 +362,7 @@
           aborted_q[c] <= 1'b0;
           number_q[c] <= next_number_q;
           inflight_q[c] <= '0;
+          inflight_top_q[c] <= 1'b0;
         end else begin
           if (release_context[c]) begin
             allocated_q[c] <= 1'b0;
@@ -364,9 +370,9 @@
           if ((abort_early || abort_missing) && receiving_context_q == 1'(c)) begin
             aborted_q[c] <= 1'b1;
           end
-          inflight_q[c] <= inflight_q[c] +
-                           4'(commit_q && admit_context_q == 1'(c)) -
-                           4'(finish && finish_context == 1'(c));
+          {inflight_top_q[c], inflight_q[c]} <= {inflight_top_q[c], inflight_q[c]} +
+                                                5'(commit_q && admit_context_q == 1'(c)) -
+                                                5'(finish && finish_context == 1'(c));
         end
       end
       if (allocate) begin
diff -ruN base/tb/README.rst tree/tb/README.rst
--- base/tb/README.rst	2026-12-28 14:53:22.161938381 +0000
+++ tree/tb/README.rst	2026-12-28 14:53:46.521220165 +0000
@@ -30,7 +30,12 @@
 stable payload, and check that ``m_node_tvalid`` and ``s_leaf_tready`` are low in every cycle after
 an edge that samples ``rst_n`` low. A monitor checks the AXI4-Lite ordering rules (one transaction
 at a time, address and data taken together, a ready write before a read, one response at a time) and
-the readies and responses during ``s_axil_aresetn``. A watchdog ends every run.
+the readies and responses during ``s_axil_aresetn``. A second monitor holds every core access (a
+CONST read or write, or a write to ERROR) to SLVERR where ``rst_n`` was low at a ``clk`` edge from
+the one before its address handshake to the one before the last ``clk_lite`` edge that found its
+response low, since the register file decides the response at that edge from ``core_reset_q``
+(*Seosan-MTB specification*, sections Resets and Error behaviour). It watches outside test mode
+and ends its watch at ``s_axil_aresetn``. A watchdog ends every run.
 
 Files
 -----
@@ -65,6 +70,18 @@
                        missing TLAST with dropped beats, a non-canonical word, a single-beat
                        subtree. Required nodes arrive once, optional nodes of aborted
                        subtrees at most once, no root from an aborted subtree, ERROR ends at 7.
+                       The run then resets both domains and goes on with ``abort_in_flight``.
+``abort_in_flight``    Three subtrees aborted while they hold all 15 channels, with leaves
+                       back to back and ``m_node_tready`` high, each followed by a subtree of
+                       two leaves and a full one. Subtree 0 has TLAST on leaf 31. Subtree 3
+                       has 256 leaves without TLAST and a dropped beat with TLAST. Subtree 6
+                       has TLAST on leaf 32 and follows once the lane is empty, so that the
+                       TLAST is checked in the cycle after the commit of pair 15 while the
+                       subtree holds every channel. The third leaf of subtree n + 2 is taken no
+                       earlier than one slot before the last node of aborted subtree n is
+                       sent. Subtrees 0 and 6 send their 16 level 1 nodes only, subtrees 1, 4
+                       and 7 one node each, the full ones 255, and ERROR ends at 3.
+                       The design description runs it at the end of ``framing``.
 ``random``             A random subtree and the first leaves of another, with the count,
                        leaf gaps, node-port stalls and response delays drawn from the seed.
 ``stalls``             A subtree and half of another with gaps on both streams, pauses after
@@ -105,12 +122,13 @@
                        cycles, drain until BUSY falls, no node while stopped, and a restart
                        that goes on with the same subtree.
 ``reset_core``         ``rst_n`` for 4 cycles in every ``clk`` cycle of a CONST write and of
-                       a CONST read, and twice in mid-traffic. The first access on each port
-                       follows in the first cycle after the reset, counters and flags read 0,
-                       no node from before the reset appears and the leaves sent after it
-                       give exact nodes. The preload holds off admission for 23 cycles, so
-                       the SLOTS read that follows the first STATUS read gives COUNT and
-                       PEAK 0.
+                       a CONST read, and twice in mid-traffic. An access that the reset
+                       interrupts answers SLVERR (the core-access monitor above). The first
+                       access on each port follows in the first cycle after the reset,
+                       counters and flags read 0, no node from before the reset appears and
+                       the leaves sent after it give exact nodes. The preload holds off
+                       admission for 23 cycles, so the SLOTS read that follows the first
+                       STATUS read gives COUNT and PEAK 0.
 ``reset_lite``         The same with ``s_axil_aresetn``: abandoned transactions, RUN cleared,
                        nothing in flight lost, and the traffic resumes after RUN is written.
                        PEAK read after each mid-traffic reset is not below PEAK read just
diff -ruN base/tb/seosan_mtb_tb.sv tree/tb/seosan_mtb_tb.sv
--- base/tb/seosan_mtb_tb.sv	2026-12-28 14:53:22.162046694 +0000
+++ tree/tb/seosan_mtb_tb.sv	2026-12-28 14:53:46.521323138 +0000
@@ -248,6 +248,19 @@
   bit lite_at_clk = 1'b0;
   int response_delay = 0;
 
+  // A core access (a CONST read or write, or a write to ERROR) made during a core reset or interrupted
+  // by one answers SLVERR (Seosan-MTB specification, sections Resets and Error behaviour). The register
+  // file decides a response at a clk_lite edge from the core reset register, which takes rst_n at every
+  // clk edge, so the response must be SLVERR where rst_n was low at a clk edge from the one before the
+  // address handshake to the one before the last clk_lite edge that found the response low. Test mode
+  // and s_axil_aresetn end the watch.
+  bit core_access_open = 1'b0;
+  bit core_access_write = 1'b0;
+  longint core_access_cycle = 0;
+  bit rst_n_low_before = 1'b0;
+  bit core_reset_in_access = 1'b0;
+  bit core_reset_decides = 1'b0;
+
   // SLOTS since the last core reset
   int core_reset_epoch = 0;
   int slots_count_max = 0;
@@ -519,7 +532,49 @@
     end
   endfunction
 
+  function automatic void core_reset_monitor();
+    bit response;
+    bit start;
+    if (!checks_enabled || lite_at_clk || test_mode || lite_reset_model || !s_axil_aresetn) begin
+      core_access_open = 1'b0;
+    end else if (clk_lite_phase) begin
+      if (core_access_open) begin
+        response = core_access_write ? s_axil_bvalid : s_axil_rvalid;
+        if (response) begin
+          if (core_reset_decides && (core_access_write ? s_axil_bresp : s_axil_rresp) !== SLVERR) begin
+            bench_fail($sformatf("%s accepted at cycle %0d answered %b after a core reset that interrupted it",
+                                 core_access_write ? "core write" : "core read", core_access_cycle,
+                                 core_access_write ? s_axil_bresp : s_axil_rresp));
+          end
+          core_access_open = 1'b0;
+        end else begin
+          core_reset_decides = core_reset_in_access;
+        end
+      end
+      start = 1'b0;
+      if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready
+          && (s_axil_awaddr[11:10] == CONST_ADDRESS[11:10] || s_axil_awaddr[11:2] == ERROR_ADDRESS[11:2])) begin
+        start = 1'b1;
+        core_access_write = 1'b1;
+      end else if (s_axil_arvalid && s_axil_arready && s_axil_araddr[11:10] == CONST_ADDRESS[11:10]) begin
+        start = 1'b1;
+        core_access_write = 1'b0;
+      end
+      if (start) begin
+        core_access_open = 1'b1;
+        core_access_cycle = cycle;
+        core_reset_in_access = rst_n_low_before;
+        core_reset_decides = rst_n_low_before;
+      end
+    end
+    if (core_access_open && !rst_n) begin
+      core_reset_in_access = 1'b1;
+    end
+    rst_n_low_before = !rst_n;
+  endfunction
+
   always @(posedge clk) begin : monitor
+    core_reset_monitor();
     if (s_leaf_tvalid && s_leaf_tready) begin
       if (checks_enabled && leaf_ready_forbidden_from >= 0 && cycle >= leaf_ready_forbidden_from) begin
         bench_fail("leaf taken more than three cycles after RUN fell");
@@ -1363,6 +1418,81 @@
       finish_traffic(scaled(200000));
     endtask
 
+    // The aborting pair is the last admission of its subtree, so its level 1 node is the last to finish.
+    // Until then the half stays allocated and subtree n + 2 gets no more than the two beats that the leaf
+    // buffer holds. With the node port ready the node leaves within a slot of its finish, so a third leaf
+    // taken earlier than that fails.
+    static task automatic expect_half_held(input int aborted, input int last_pair, input int timeout);
+      int id;
+      int next;
+      longint start;
+      longint taken;
+      id = node_base(1) + last_pair;
+      next = (aborted + 2) % 16;
+      taken = -1;
+      start = cycle;
+      while (!record_received[aborted % 16][id]) begin
+        if (taken < 0 && record_leaves_accepted[next] > 2) begin
+          taken = cycle;
+        end
+        if (cycle - start > timeout) begin
+          bench_fail($sformatf("level 1 index %0d of aborted subtree %0d not sent after %0d cycles", last_pair,
+                               aborted, timeout));
+          return;
+        end
+        step();
+      end
+      if (taken >= 0 && cycle - taken > slot_cycles) begin
+        bench_fail($sformatf("subtree %0d took leaf 2 %0d cycles before the last node of aborted subtree %0d",
+                             aborted + 2, cycle - taken, aborted));
+      end
+    endtask
+
+    // Subtrees 0, 3 and 6 hold every channel when they are aborted, so the subtree two behind each
+    // must wait for all 15 states still in flight before it takes the half. Subtrees 0 and 3 are
+    // aborted by the commit of their last pair, subtree 6 by a TLAST on an even leaf checked in the
+    // cycle after the commit of pair 15.
+    static task automatic test_abort_in_flight();
+      int expected_nodes [9];
+      cycle_limit = cycle + scaled(220000);
+      power_on();
+      load_constants_from_file();
+
+      // early TLAST on pair 15
+      queue_random_leaves(32, 1'b1, 0);
+      queue_random_leaves(2, 1'b1, 0);
+      queue_random_leaves(256, 1'b1, 0);
+
+      // no TLAST on pair 127, then one dropped beat
+      queue_random_leaves(256, 1'b0, 0);
+      queue_random_leaves(1, 1'b1, 0);
+      queue_random_leaves(2, 1'b1, 0);
+      queue_random_leaves(256, 1'b1, 0);
+
+      start_engine();
+      expect_half_held(0, 15, scaled(20000));
+      expect_half_held(3, 127, scaled(100000));
+      finish_traffic(scaled(150000));
+
+      // early TLAST on leaf 32, after pair 15, once the lane is empty
+      queue_random_leaves(33, 1'b1, 0);
+      queue_random_leaves(2, 1'b1, 0);
+      queue_random_leaves(256, 1'b1, 0);
+      expect_half_held(6, 15, scaled(20000));
+      finish_traffic(scaled(60000));
+
+      // Pairs 0 to 14 of subtrees 0 and 6 fill the 15 channels, so pair 15 is admitted as pair 0
+      // finishes, before any level 2 node is ready. Subtree 3 may send higher nodes, depending on
+      // timing.
+      expected_nodes = '{16, 1, 255, -1, 1, 255, 16, 1, 255};
+      for (int tag = 0; tag < 9; tag++) begin
+        if (expected_nodes[tag] >= 0 && record_received_count[tag] != expected_nodes[tag]) begin
+          bench_fail($sformatf("subtree %0d sent %0d nodes, expected %0d", tag, record_received_count[tag],
+                               expected_nodes[tag]));
+        end
+      end
+    endtask
+
     static task automatic test_random();
       cycle_limit = scaled(200000);
       power_on();
@@ -2363,7 +2493,11 @@
     scoreboard_clear();
     case (test_name)
       "known": sequences::test_known();
-      "framing": sequences::test_framing();
+      "framing": begin
+        sequences::test_framing();
+        sequences::test_abort_in_flight();
+      end
+      "abort_in_flight": sequences::test_abort_in_flight();
       "random": sequences::test_random();
       "stalls": sequences::test_stalls();
       "registers": sequences::test_registers();
