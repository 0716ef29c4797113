module seosan_mtb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mtb_tb_reference::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] ERROR_ADDRESS = 12'h00c;
  localparam logic [11:0] ROOTS_ADDRESS = 12'h010;
  localparam logic [11:0] NODES_ADDRESS = 12'h014;
  localparam logic [11:0] CONST_ADDRESS = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h4d54_4231;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_ACTIVE = 1;
  localparam int STATUS_CORE_RESET = 2;

  localparam int ERROR_TLAST_EARLY = 0;
  localparam int ERROR_TLAST_MISSING = 1;
  localparam int ERROR_NONCANONICAL = 2;

  localparam int RESET_CYCLES = 4;
  localparam int AXI_TIMEOUT = 4000;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clk_lite_phase = 1'b0;
  logic [255:0] s_leaf_tdata = '0;
  logic         s_leaf_tvalid = 1'b0;
  logic         s_leaf_tlast = 1'b0;
  logic         s_leaf_tready;
  logic [255:0] m_node_tdata;
  logic [15:0]  m_node_tuser;
  logic         m_node_tvalid;
  logic         m_node_tlast;
  logic         m_node_tready = 1'b0;
  logic         s_axil_aresetn = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  seosan_mtb dut (.*);

  // values that the tests set for the inputs, moved to the ports by the driver block
  logic         rst_n_drive = 1'b0;
  logic [255:0] s_leaf_tdata_drive = '0;
  logic         s_leaf_tvalid_drive = 1'b0;
  logic         s_leaf_tlast_drive = 1'b0;
  logic         m_node_tready_drive = 1'b0;
  logic         s_axil_aresetn_drive = 1'b0;
  logic [11:0]  s_axil_awaddr_drive = '0;
  logic [2:0]   s_axil_awprot_drive = '0;
  logic         s_axil_awvalid_drive = 1'b0;
  logic [31:0]  s_axil_wdata_drive = '0;
  logic [3:0]   s_axil_wstrb_drive = '0;
  logic         s_axil_wvalid_drive = 1'b0;
  logic         s_axil_bready_drive = 1'b0;
  logic [11:0]  s_axil_araddr_drive = '0;
  logic [2:0]   s_axil_arprot_drive = '0;
  logic         s_axil_arvalid_drive = 1'b0;
  logic         s_axil_rready_drive = 1'b0;
  logic         scan_en_drive = 1'b0;
  logic         test_mode_drive = 1'b0;

  // run control
  string test_name = "";
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;
  int max_failures = 1;
  int failures = 0;
  longint cycle = 0;
  longint cycle_limit = 300000;
  bit checks_enabled = 1'b0;
  event drive_done;

  // cadence of the build under test, from +power_units (the design's default is 2)
  int power_units = 2;
  int slot_cycles = 21;
  int compression_cycles = 3150;
  int goal_compression_cycles = 210;
  int goal_root_cycles = 53550;

  // a cycle count written for the 14-cycle slot of three power units
  function automatic longint scaled(longint count);
    return count * slot_cycles / 14;
  endfunction

  function automatic void bench_fail(string message);
    failures++;
    $display("BENCH FAIL %s cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
    if (failures >= max_failures) begin
      $display("BENCH FAIL %s: stopped after %0d failure(s)", test_name, failures);
      $finish;
    end
  endfunction

  // xorshift, so that runs repeat on every simulator
  function automatic longint unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % longint'(limit));
  endfunction

  function automatic logic [30:0] random_field();
    int pick;
    pick = random_below(64);
    if (pick == 0) begin
      return 31'd0;
    end
    if (pick == 1) begin
      return 31'h7fff_fffe;
    end
    if (pick == 2) begin
      return 31'd1;
    end
    return 31'(random_next() % MODULUS);
  endfunction

  function automatic logic [31:0] random_noncanonical();
    int pick;
    pick = random_below(4);
    if (pick == 0) begin
      return 32'h7fff_ffff;
    end
    if (pick == 1) begin
      return 32'hffff_ffff;
    end
    if (pick == 2) begin
      return 32'h8000_0000;
    end
    return {1'b1, 31'(random_next())};
  endfunction

  // core clock from +period_ns
  initial begin : clock_generator
    real period_ns;
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // leaf source and framing reference

  typedef struct {
    beat_t data;
    bit last;
    int subtree;
    int leaf;
    logic [2:0] error_set;
    logic [2:0] error_unknown;
  } leaf_beat_t;

  leaf_beat_t leaf_queue [$];
  leaf_beat_t leaf_current;
  bit leaf_taken = 1'b0;
  int leaf_gap_percent = 0;
  int leaf_pause_percent = 0;
  int leaf_pause_cycles = 0;
  longint leaf_pause_until = -1;
  longint leaves_taken = 0;

  int frame_count = 0;
  int frame_subtree = -1;
  bit frame_dropping = 1'b0;
  int next_subtree = 0;

  // scoreboard, one record per tag
  int record_subtree [16];
  bit record_aborted [16];
  int record_leaf_count [16];
  int record_leaves_accepted [16];
  int record_received_count [16];
  digest_t record_leaf [16][256];
  digest_t record_node [16][255];
  bit record_received [16][255];
  int record_abort_leaf [16];
  bit record_listed [16][255];
  bit record_required [16][255];
  bit record_from_file [16];

  longint nodes_since_reset = 0;
  longint roots_since_reset = 0;
  longint root_cycle [$];
  logic [2:0] error_expected = 3'b000;
  logic [2:0] error_unknown = 3'b000;

  // node sink
  int node_ready_percent = 100;
  bit node_stall = 1'b0;
  longint last_node_cycle = 0;
  int last_node_level = 0;
  longint node_forbidden_until = -1;

  // register file model
  bit run_expected = 1'b0;
  longint leaf_ready_forbidden_from = 0;
  bit lite_reset_model = 1'b1;
  int lite_low_edges = 0;
  bit write_open = 1'b0;
  bit read_open = 1'b0;
  int lite_reset_epoch = 0;
  bit master_busy = 1'b0;
  bit lite_at_clk = 1'b0;
  int response_delay = 0;

  logic [31:0] constants_image [256];
  logic [275:0] node_line [1024];
  logic [259:0] beat_line [1024];
  logic [31:0] const_shadow [256];

  function automatic void scoreboard_clear();
    for (int tag = 0; tag < 16; tag++) begin
      record_subtree[tag] = -1;
      record_aborted[tag] = 1'b0;
      record_leaf_count[tag] = 0;
      record_leaves_accepted[tag] = 0;
      record_received_count[tag] = 0;
      record_abort_leaf[tag] = -1;
      record_from_file[tag] = 1'b0;
      for (int id = 0; id < 255; id++) begin
        record_received[tag][id] = 1'b0;
        record_listed[tag][id] = 1'b0;
        record_required[tag][id] = 1'b0;
      end
    end
    frame_count = 0;
    frame_subtree = -1;
    frame_dropping = 1'b0;
    next_subtree = 0;
    nodes_since_reset = 0;
    roots_since_reset = 0;
    error_expected = 3'b000;
    error_unknown = 3'b000;
  endfunction

  function automatic void leaf_source_reset();
    leaf_queue.delete();
    leaf_pause_until = -1;
    s_leaf_tvalid_drive = 1'b0;
    s_leaf_tlast_drive = 1'b0;
    leaf_taken = 1'b0;
  endfunction

  // a pause after an odd leaf leaves the source idle while that leaf waits at the head of the
  // leaf buffer for its pair to be admitted
  function automatic void leaf_offer();
    if (!s_leaf_tvalid_drive || leaf_taken) begin
      if (leaf_taken && leaf_pause_percent > 0 && leaf_current.leaf % 2 == 1
          && random_below(100) < leaf_pause_percent) begin
        leaf_pause_until = cycle + 1 + random_below(leaf_pause_cycles);
      end
      leaf_taken = 1'b0;
      if (rst_n_drive && leaf_queue.size() > 0 && cycle >= leaf_pause_until
          && (leaf_gap_percent == 0 || random_below(100) >= leaf_gap_percent)) begin
        leaf_current = leaf_queue.pop_front();
        s_leaf_tdata_drive = leaf_current.data;
        s_leaf_tlast_drive = leaf_current.last;
        s_leaf_tvalid_drive = 1'b1;
      end else begin
        s_leaf_tvalid_drive = 1'b0;
        s_leaf_tlast_drive = 1'b0;
      end
    end
  endfunction

  // drive point, half a cycle after every rising edge
  always @(negedge clk) begin : drivers
    cycle = cycle + 1;
    clk_lite_phase = !clk_lite_phase;
    leaf_offer();
    if (node_stall) begin
      m_node_tready_drive = 1'b0;
    end else if (node_ready_percent >= 100) begin
      m_node_tready_drive = 1'b1;
    end else begin
      m_node_tready_drive = random_below(100) < node_ready_percent;
    end
    -> drive_done;

    // writes made inside class methods do not reach the design's combinational logic when the
    // bench runs in Verilator, so the tests set the _drive copies and this block moves them to the
    // ports once the tests have acted
    #1ps;
    rst_n = rst_n_drive;
    s_leaf_tdata = s_leaf_tdata_drive;
    s_leaf_tvalid = s_leaf_tvalid_drive;
    s_leaf_tlast = s_leaf_tlast_drive;
    m_node_tready = m_node_tready_drive;
    s_axil_aresetn = s_axil_aresetn_drive;
    s_axil_awaddr = s_axil_awaddr_drive;
    s_axil_awprot = s_axil_awprot_drive;
    s_axil_awvalid = s_axil_awvalid_drive;
    s_axil_wdata = s_axil_wdata_drive;
    s_axil_wstrb = s_axil_wstrb_drive;
    s_axil_wvalid = s_axil_wvalid_drive;
    s_axil_bready = s_axil_bready_drive;
    s_axil_araddr = s_axil_araddr_drive;
    s_axil_arprot = s_axil_arprot_drive;
    s_axil_arvalid = s_axil_arvalid_drive;
    s_axil_rready = s_axil_rready_drive;
    scan_en = scan_en_drive;
    test_mode = test_mode_drive;
  end

  // sampling at the rising edge

  function automatic void leaf_accept();
    int tag;
    leaf_taken = 1'b1;
    leaves_taken++;
    error_expected = error_expected | leaf_current.error_set;
    error_unknown = error_unknown | leaf_current.error_unknown;
    if (leaf_current.subtree < 0) begin
      return;
    end
    tag = leaf_current.subtree % 16;
    if (record_subtree[tag] != leaf_current.subtree) begin
      bench_fail($sformatf("leaf of subtree %0d taken after its record was retired", leaf_current.subtree));
      return;
    end
    if (record_leaves_accepted[tag] != leaf_current.leaf) begin
      bench_fail($sformatf("leaf %0d of subtree %0d taken out of order", leaf_current.leaf,
                           leaf_current.subtree));
    end
    record_leaves_accepted[tag] = leaf_current.leaf + 1;
  endfunction

  function automatic void node_accept();
    int tag;
    int level;
    int index;
    int id;
    int child;
    string where;
    tag = int'(m_node_tuser[15:12]);
    level = int'(m_node_tuser[11:8]);
    index = int'(m_node_tuser[7:0]);
    where = $sformatf("node tag %0d level %0d index %0d", tag, level, index);
    last_node_cycle = cycle;
    last_node_level = level;
    nodes_since_reset++;
    if (m_node_tlast) begin
      roots_since_reset++;
    end
    if (node_forbidden_until >= 0 && cycle <= node_forbidden_until) begin
      bench_fail($sformatf("%s sent %0d cycles after a core reset, before any new compression could finish",
                           where, cycle - (node_forbidden_until - compression_cycles)));
    end
    if (level < 1 || level > 8 || index >= level_width(level)) begin
      bench_fail($sformatf("%s is outside the tree", where));
      return;
    end
    if (record_subtree[tag] < 0) begin
      bench_fail($sformatf("%s belongs to no subtree in progress", where));
      return;
    end
    where = $sformatf("%s (subtree %0d)", where, record_subtree[tag]);
    id = node_base(level) + index;
    if (record_received[tag][id]) begin
      bench_fail($sformatf("%s sent twice", where));
      return;
    end
    if (span_end(level, index) > record_leaves_accepted[tag]) begin
      bench_fail($sformatf("%s sent before its leaves were taken (%0d of %0d taken)", where,
                           record_leaves_accepted[tag], span_end(level, index)));
      return;
    end
    if (level >= 2) begin
      child = node_base(level - 1) + 2 * index;
      if (!record_received[tag][child] || !record_received[tag][child + 1]) begin
        bench_fail($sformatf("%s sent before its children", where));
      end
    end
    if (record_aborted[tag] && level == 8) begin
      bench_fail($sformatf("%s is a root of an aborted subtree", where));
    end

    // the pair closed by the aborting beat is the last admission, so no parent covers it
    if (record_aborted[tag] && level >= 2 && span_end(level, index) > (record_abort_leaf[tag] & ~1)) begin
      bench_fail($sformatf("%s covers leaves past the abort at leaf %0d", where, record_abort_leaf[tag]));
    end
    if (record_from_file[tag] && !record_listed[tag][id]) begin
      bench_fail($sformatf("%s is not among the known answers", where));
    end
    if (m_node_tdata !== node_beat(record_node[tag][id])) begin
      bench_fail($sformatf("%s digest %h, expected %h", where, m_node_tdata, node_beat(record_node[tag][id])));
    end
    if (m_node_tlast !== (level == 8)) begin
      bench_fail($sformatf("%s has TLAST %b", where, m_node_tlast));
    end
    record_received[tag][id] = 1'b1;
    record_received_count[tag]++;
    if (level == 8) begin
      root_cycle.push_back(cycle);
    end
  endfunction

  function automatic void lite_monitor();
    bit write_address;
    bit read_address;
    bit write_response;
    bit read_response;
    if (!checks_enabled) begin
      write_open = 1'b0;
      read_open = 1'b0;
    end else if (lite_reset_model) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready) begin
        bench_fail("AXI4-Lite ready while the register file is in reset");
      end
      if (lite_low_edges >= 2 && (s_axil_bvalid || s_axil_rvalid)) begin
        bench_fail("AXI4-Lite response valid after the second edge of s_axil_aresetn");
      end
      write_open = 1'b0;
      read_open = 1'b0;
    end else begin
      write_address = s_axil_awvalid && s_axil_awready;
      read_address = s_axil_arvalid && s_axil_arready;
      write_response = s_axil_bvalid && s_axil_bready;
      read_response = s_axil_rvalid && s_axil_rready;
      if (s_axil_bvalid && s_axil_rvalid) begin
        bench_fail("BVALID and RVALID high together");
      end
      if (s_axil_bvalid && !write_open) begin
        bench_fail("BVALID without an accepted write");
      end
      if (s_axil_rvalid && !read_open) begin
        bench_fail("RVALID without an accepted read");
      end
      if (s_axil_awready != s_axil_wready) begin
        bench_fail("AWREADY and WREADY differ");
      end
      // the master drops its requests as it enters s_axil_aresetn, so a ready already raised for
      // them is not judged at that edge
      if (s_axil_aresetn && (s_axil_awready || s_axil_wready) && !(s_axil_awvalid && s_axil_wvalid)) begin
        bench_fail("AWREADY or WREADY raised without both AWVALID and WVALID");
      end
      if (s_axil_aresetn && s_axil_arready && !s_axil_arvalid) begin
        bench_fail("ARREADY raised without ARVALID");
      end
      if (s_axil_arready && s_axil_awvalid && s_axil_wvalid && !(write_open || read_open)) begin
        bench_fail("read taken while a write was ready in the same cycle");
      end
      if (write_response) begin
        write_open = 1'b0;
      end
      if (read_response) begin
        read_open = 1'b0;
      end
      if ((write_address || read_address) && (write_open || read_open)) begin
        bench_fail("AXI4-Lite transaction accepted while another is open");
      end
      if (write_address) begin
        write_open = 1'b1;
      end
      if (read_address) begin
        read_open = 1'b1;
      end
    end
    if (s_axil_aresetn) begin
      lite_low_edges = 0;
    end else begin
      lite_low_edges++;
      if (lite_low_edges == 2) begin
        run_expected = 1'b0;
        if (leaf_ready_forbidden_from < 0) begin
          leaf_ready_forbidden_from = cycle + 4;
        end
      end
    end
  endfunction

  always @(posedge clk) begin : monitor
    if (s_leaf_tvalid && s_leaf_tready) begin
      if (checks_enabled && leaf_ready_forbidden_from >= 0 && cycle >= leaf_ready_forbidden_from) begin
        bench_fail("leaf taken more than three cycles after RUN fell");
      end
      leaf_accept();
    end
    if (checks_enabled && s_leaf_tready && leaf_ready_forbidden_from >= 0 && cycle >= leaf_ready_forbidden_from) begin
      bench_fail("s_leaf_tready high more than three cycles after RUN fell");
    end
    if (m_node_tvalid && m_node_tready && checks_enabled) begin
      node_accept();
    end
    if (!rst_n) begin
      scoreboard_clear();
    end
    if (clk_lite_phase) begin
      lite_monitor();
      lite_reset_model <= !s_axil_aresetn;
    end
    if (cycle > cycle_limit) begin
      bench_fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      $finish;
    end
  end

  // protocol assertions

  assert property (@(posedge clk) disable iff (!checks_enabled)
                   !rst_n |=> !m_node_tvalid && !s_leaf_tready)
    else bench_fail("m_node_tvalid or s_leaf_tready high during a core reset");

  assert property (@(posedge clk) disable iff (!checks_enabled)
                   rst_n && m_node_tvalid && !m_node_tready |=> m_node_tvalid && $stable(m_node_tdata)
                   && $stable(m_node_tuser) && $stable(m_node_tlast))
    else bench_fail("m_node beat changed or withdrawn before it was taken");

  assert property (@(posedge clk) disable iff (!checks_enabled)
                   rst_n && s_leaf_tvalid && !s_leaf_tready |=> !rst_n || (s_leaf_tvalid
                   && $stable(s_leaf_tdata) && $stable(s_leaf_tlast)))
    else bench_fail("bench leaf source changed a beat before it was taken");

  assert property (@(posedge clk) disable iff (!checks_enabled)
                   rst_n && !$past(rst_n) |-> !m_node_tlast)
    else bench_fail("m_node_tlast high at the end of a core reset");

  // AXI4-Lite, two clk cycles from one clk_lite edge to the next
  wire lite_edge = clk_lite_phase;
  wire lite_steady = lite_edge && !lite_reset_model && s_axil_aresetn;

  assert property (@(posedge clk) disable iff (!checks_enabled)
                   $past(lite_steady && s_axil_bvalid && !s_axil_bready, 2) && lite_edge
                   |-> s_axil_bvalid && s_axil_bresp == $past(s_axil_bresp, 2))
    else bench_fail("BVALID or BRESP changed before BREADY");

  assert property (@(posedge clk) disable iff (!checks_enabled)
                   $past(lite_steady && s_axil_rvalid && !s_axil_rready, 2) && lite_edge
                   |-> s_axil_rvalid && s_axil_rresp == $past(s_axil_rresp, 2)
                   && s_axil_rdata == $past(s_axil_rdata, 2))
    else bench_fail("RVALID, RRESP or RDATA changed before RREADY");

  assert property (@(posedge clk) disable iff (!checks_enabled)
                   $past(lite_steady && s_axil_awvalid && !s_axil_awready, 2) && lite_edge
                   |-> !s_axil_aresetn || (s_axil_awvalid && s_axil_awaddr == $past(s_axil_awaddr, 2)))
    else bench_fail("bench master changed a write address before it was taken");

  assert property (@(posedge clk) disable iff (!checks_enabled)
                   $past(lite_steady && s_axil_wvalid && !s_axil_wready, 2) && lite_edge
                   |-> !s_axil_aresetn || (s_axil_wvalid && s_axil_wdata == $past(s_axil_wdata, 2)
                   && s_axil_wstrb == $past(s_axil_wstrb, 2)))
    else bench_fail("bench master changed write data before it was taken");

  assert property (@(posedge clk) disable iff (!checks_enabled)
                   $past(lite_steady && s_axil_arvalid && !s_axil_arready, 2) && lite_edge
                   |-> !s_axil_aresetn || (s_axil_arvalid && s_axil_araddr == $past(s_axil_araddr, 2)))
    else bench_fail("bench master changed a read before it was taken");

  // AXI4-Lite master on the clk_lite phase

  function automatic void lite_master_reset();
    lite_reset_epoch++;
    master_busy = 1'b0;
    s_axil_awvalid_drive = 1'b0;
    s_axil_wvalid_drive = 1'b0;
    s_axil_bready_drive = 1'b0;
    s_axil_arvalid_drive = 1'b0;
    s_axil_rready_drive = 1'b0;
  endfunction

  // tasks sit in a class so that each is compiled once rather than inlined at every call
  class sequences;

    static task automatic step();
      @(drive_done);
    endtask

    static task automatic wait_cycles(input int count);
      repeat (count) step();
    endtask

    // framing reference and expected nodes

    static function automatic bit record_finished(int tag);
      if (record_subtree[tag] < 0 || record_aborted[tag]) begin
        return 1'b1;
      end
      return record_received_count[tag] == 255;
    endfunction

    static function automatic int open_subtree();
      int number;
      int tag;
      number = next_subtree;
      next_subtree++;
      tag = number % 16;
      if (!record_finished(tag)) begin
        bench_fail($sformatf("subtree %0d reuses tag %0d before subtree %0d finished", number, tag,
                             record_subtree[tag]));
      end
      record_subtree[tag] = number;
      record_aborted[tag] = 1'b0;
      record_leaf_count[tag] = 0;
      record_leaves_accepted[tag] = 0;
      record_received_count[tag] = 0;
      record_abort_leaf[tag] = -1;
      record_from_file[tag] = 1'b0;
      for (int id = 0; id < 255; id++) begin
        record_received[tag][id] = 1'b0;
        record_listed[tag][id] = 1'b0;
        record_required[tag][id] = 1'b0;
      end
      return number;
    endfunction

    // a completed pair and every ancestor that it completes
    static function automatic void extend_tree(int tag, int leaf);
      int index;
      int id;
      int child;
      index = leaf / 2;
      record_node[tag][node_base(1) + index] = model::compress(record_leaf[tag][leaf - 1], record_leaf[tag][leaf]);
      for (int level = 2; level <= 8; level++) begin
        if (index % 2 == 0) begin
          break;
        end
        index = index / 2;
        id = node_base(level) + index;
        child = node_base(level - 1) + 2 * index;
        record_node[tag][id] = model::compress(record_node[tag][child], record_node[tag][child + 1]);
      end
    endfunction

    // walker framing applied to one beat as it is queued
    static function automatic void queue_beat(beat_t data, bit last);
      leaf_beat_t beat;
      int tag;
      beat.data = data;
      beat.last = last;
      beat.subtree = -1;
      beat.leaf = -1;
      beat.error_set = 3'b000;
      beat.error_unknown = 3'b000;
      if (frame_dropping) begin
        if (!beat_is_canonical(data)) begin
          beat.error_unknown[ERROR_NONCANONICAL] = 1'b1;
        end
        if (last) begin
          frame_dropping = 1'b0;
        end
        leaf_queue.push_back(beat);
        return;
      end
      if (frame_count == 0) begin
        frame_subtree = open_subtree();
      end
      tag = frame_subtree % 16;
      beat.subtree = frame_subtree;
      beat.leaf = frame_count;
      if (!beat_is_canonical(data)) begin
        beat.error_set[ERROR_NONCANONICAL] = 1'b1;
      end
      record_leaf[tag][frame_count] = leaf_digest(data);
      record_leaf_count[tag] = frame_count + 1;
      if (frame_count % 2 == 1) begin
        extend_tree(tag, frame_count);
      end
      if (last && frame_count < 255) begin
        record_aborted[tag] = 1'b1;
        record_abort_leaf[tag] = frame_count;
        beat.error_set[ERROR_TLAST_EARLY] = 1'b1;
        frame_count = 0;
      end else if (frame_count == 255) begin
        if (!last) begin
          record_aborted[tag] = 1'b1;
          record_abort_leaf[tag] = frame_count;
          beat.error_set[ERROR_TLAST_MISSING] = 1'b1;
          frame_dropping = 1'b1;
        end
        frame_count = 0;
      end else begin
        frame_count++;
      end
      leaf_queue.push_back(beat);
    endfunction

    static function automatic beat_t random_beat(int noncanonical_percent);
      beat_t data;
      for (int w = 0; w < 8; w++) begin
        data[32 * w +: 32] = {1'b0, random_field()};
        if (noncanonical_percent > 0 && random_below(100) < noncanonical_percent) begin
          data[32 * w +: 32] = random_noncanonical();
        end
      end
      return data;
    endfunction

    // count leaves, the last with TLAST when asked
    static function automatic void queue_random_leaves(int count, bit last_at_end, int noncanonical_percent);
      for (int i = 0; i < count; i++) begin
        queue_beat(random_beat(noncanonical_percent), last_at_end && (i == count - 1));
      end
    endfunction

    static function automatic void queue_random_subtree();
      queue_random_leaves(256, 1'b1, 0);
    endfunction

    // Pair j gives the add of digest word j a long end-around carry. Once P_j, P_(j+8) and h_j are
    // reduced to two rows in carry-save form, the rows propagate from bit 0 through bit 21 or
    // further and their sum reaches p, so the carry that enters at bit 0 ripples past bit 21.
    static function automatic void queue_carry_pairs(bit last_at_end);
      logic [30:0] pair [8][16];
      beat_t data;
      pair = '{
        '{31'h13a8cd22, 31'h53689438, 31'h384c4b10, 31'h29401786, 31'h05b5b629, 31'h7f1c7705, 31'h7f492eab, 31'h31457636,
          31'h6708b15a, 31'h59b1b6b8, 31'h6c127bd5, 31'h5fea0a62, 31'h357706f6, 31'h7ff4957b, 31'h28a34291, 31'h56d88054},
        '{31'h7008e324, 31'h2d70bbe2, 31'h1352e215, 31'h32ac6291, 31'h08abbe14, 31'h6247ec68, 31'h5e9579b0, 31'h27c63f43,
          31'h4a1403fd, 31'h6f8b74ba, 31'h64b80cd3, 31'h3cfc280a, 31'h703a92da, 31'h61db117f, 31'h58c9189d, 31'h08f50dec},
        '{31'h69409687, 31'h35b3566a, 31'h154cea46, 31'h45302212, 31'h1c5c86d6, 31'h06294a5b, 31'h3b22ee0f, 31'h3c08c813,
          31'h75c6bd43, 31'h30d800f9, 31'h28d6aeb8, 31'h0631ade5, 31'h081617fe, 31'h5bde0451, 31'h0b508c19, 31'h4c640b41},
        '{31'h28b8b83b, 31'h41d6a78b, 31'h61058804, 31'h5b8d0214, 31'h54181d10, 31'h7c41692a, 31'h3036e178, 31'h2db5d2ba,
          31'h14f3579f, 31'h701cb6f0, 31'h0335339d, 31'h40781eba, 31'h5d260007, 31'h0192adc7, 31'h2d3a195c, 31'h6c11ba6e},
        '{31'h732bfdff, 31'h380535c4, 31'h4edeceaf, 31'h42c138f2, 31'h0412c603, 31'h3ef5034f, 31'h16b3da89, 31'h66c13f7c,
          31'h35a8e202, 31'h5d377346, 31'h21790c20, 31'h768cf638, 31'h6b3361d4, 31'h3329f217, 31'h7417c433, 31'h4f7e877b},
        '{31'h30a3ae8e, 31'h585e8a53, 31'h0a08c387, 31'h68dcd3c0, 31'h4f8f9a67, 31'h459cfc93, 31'h5fee81aa, 31'h47967629,
          31'h764bf085, 31'h3603e624, 31'h0a82e8e8, 31'h0a42d739, 31'h5baabcd7, 31'h3cf43c6e, 31'h20230f96, 31'h1f406c09},
        '{31'h53a7f1b3, 31'h11eab290, 31'h07ddc3f5, 31'h34b82532, 31'h518e59f8, 31'h1a123b4b, 31'h193badfd, 31'h009105e6,
          31'h78b79e6d, 31'h554eca11, 31'h219ef3c5, 31'h16dd9f62, 31'h44c3bcdc, 31'h71748ca5, 31'h60d9ecfc, 31'h38b6e025},
        '{31'h23c4f077, 31'h4a1f8457, 31'h63de4e9f, 31'h4bddb5c2, 31'h55cd3e29, 31'h5fc60e15, 31'h29aaa749, 31'h70370047,
          31'h38119f87, 31'h1a06bd78, 31'h3836ee02, 31'h1b81435e, 31'h0c3d5658, 31'h1753baf4, 31'h64cf2081, 31'h7adebe80}
      };
      for (int j = 0; j < 8; j++) begin
        for (int half = 0; half < 2; half++) begin
          for (int w = 0; w < 8; w++) begin
            data[32 * w +: 32] = {1'b0, pair[j][8 * half + w]};
          end
          queue_beat(data, last_at_end && j == 7 && half == 1);
        end
      end
    endfunction

    // AXI4-Lite master

    // in test mode the register file runs on clk itself
    static task automatic lite_edge_wait();
      @(posedge clk);
      while (clk_lite_phase !== 1'b1 && !lite_at_clk) begin
        @(posedge clk);
      end
    endtask

    // the drive point that follows a clk_lite edge
    static task automatic lite_launch();
      lite_edge_wait();
      step();
    endtask

    static task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                     output logic [1:0] response, output bit completed, input bit aligned = 1'b0);
      int epoch;
      int waited;
      int held;
      response = 2'b11;
      completed = 1'b0;
      if (!aligned) begin
        lite_launch();
      end
      if (!s_axil_aresetn_drive) begin
        return;
      end
      epoch = lite_reset_epoch;
      master_busy = 1'b1;
      s_axil_awaddr_drive = address;
      s_axil_awprot_drive = 3'(random_below(8));
      s_axil_wdata_drive = data;
      s_axil_wstrb_drive = strobe;
      s_axil_awvalid_drive = 1'b1;
      s_axil_wvalid_drive = 1'b1;
      s_axil_bready_drive = (response_delay == 0);
      waited = 0;
      forever begin
        lite_edge_wait();
        if (epoch != lite_reset_epoch) begin
          return;
        end
        if (s_axil_awready && s_axil_wready) begin
          break;
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          bench_fail($sformatf("write to 0x%03h never accepted", address));
          master_busy = 1'b0;
          return;
        end
      end
      step();
      if (epoch != lite_reset_epoch) begin
        return;
      end
      s_axil_awvalid_drive = 1'b0;
      s_axil_wvalid_drive = 1'b0;
      waited = 0;
      held = 0;
      forever begin
        lite_edge_wait();
        if (epoch != lite_reset_epoch) begin
          return;
        end
        if (s_axil_bvalid && s_axil_bready_drive) begin
          response = s_axil_bresp;
          break;
        end
        if (s_axil_bvalid) begin
          held++;
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          bench_fail($sformatf("write to 0x%03h never answered", address));
          master_busy = 1'b0;
          return;
        end
        step();
        if (epoch != lite_reset_epoch) begin
          return;
        end
        if (held >= response_delay) begin
          s_axil_bready_drive = 1'b1;
        end
      end
      step();
      if (epoch == lite_reset_epoch) begin
        s_axil_bready_drive = 1'b0;
      end
      completed = 1'b1;
      master_busy = 1'b0;
    endtask

    static task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                    output bit completed, input bit aligned = 1'b0);
      int epoch;
      int waited;
      int held;
      data = 32'hdead_beef;
      response = 2'b11;
      completed = 1'b0;
      if (!aligned) begin
        lite_launch();
      end
      if (!s_axil_aresetn_drive) begin
        return;
      end
      epoch = lite_reset_epoch;
      master_busy = 1'b1;
      s_axil_araddr_drive = address;
      s_axil_arprot_drive = 3'(random_below(8));
      s_axil_arvalid_drive = 1'b1;
      s_axil_rready_drive = (response_delay == 0);
      waited = 0;
      forever begin
        lite_edge_wait();
        if (epoch != lite_reset_epoch) begin
          return;
        end
        if (s_axil_arready) begin
          break;
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          bench_fail($sformatf("read of 0x%03h never accepted", address));
          master_busy = 1'b0;
          return;
        end
      end
      step();
      if (epoch != lite_reset_epoch) begin
        return;
      end
      s_axil_arvalid_drive = 1'b0;
      waited = 0;
      held = 0;
      forever begin
        lite_edge_wait();
        if (epoch != lite_reset_epoch) begin
          return;
        end
        if (s_axil_rvalid && s_axil_rready_drive) begin
          data = s_axil_rdata;
          response = s_axil_rresp;
          break;
        end
        if (s_axil_rvalid) begin
          held++;
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          bench_fail($sformatf("read of 0x%03h never answered", address));
          master_busy = 1'b0;
          return;
        end
        step();
        if (epoch != lite_reset_epoch) begin
          return;
        end
        if (held >= response_delay) begin
          s_axil_rready_drive = 1'b1;
        end
      end
      step();
      if (epoch == lite_reset_epoch) begin
        s_axil_rready_drive = 1'b0;
      end
      completed = 1'b1;
      master_busy = 1'b0;
    endtask

    static task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                       input logic [1:0] expected, input string what);
      logic [1:0] response;
      bit completed;
      axil_write(address, data, strobe, response, completed);
      if (!completed) begin
        bench_fail($sformatf("%s: write to 0x%03h not completed", what, address));
      end else if (response !== expected) begin
        bench_fail($sformatf("%s: write of %h to 0x%03h (strobe %b) answered %b, expected %b", what, data,
                             address, strobe, response, expected));
      end
    endtask

    static task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                                      input logic [1:0] expected, input string what);
      logic [31:0] data;
      logic [1:0] response;
      bit completed;
      axil_read(address, data, response, completed);
      if (!completed) begin
        bench_fail($sformatf("%s: read of 0x%03h not completed", what, address));
      end else if (response !== expected || data !== expected_data) begin
        bench_fail($sformatf("%s: read of 0x%03h gave %h %b, expected %h %b", what, address, data, response,
                             expected_data, expected));
      end
    endtask

    static task automatic read_register(input logic [11:0] address, output logic [31:0] data, input string what);
      logic [1:0] response;
      bit completed;
      axil_read(address, data, response, completed);
      if (!completed || response !== OKAY) begin
        bench_fail($sformatf("%s: read of 0x%03h answered %b", what, address, response));
      end
    endtask

    // engine control

    static function automatic logic [11:0] const_address(int word);
      return CONST_ADDRESS + 12'(4 * word);
    endfunction

    static task automatic load_constants_from_file();
      $readmemh("tests/cases/constants.hex", constants_image);
      model::load_constants(constants_image);
      for (int word = 0; word < 146; word++) begin
        write_expect(const_address(word), constants_image[word], 4'hf, OKAY, "constants load");
        const_shadow[word] = constants_image[word];
      end
    endtask

    static task automatic set_run(input bit run);
      if (run) begin
        leaf_ready_forbidden_from = -1;
      end
      write_expect(CONTROL_ADDRESS, {31'd0, run}, 4'b0001, OKAY, "CONTROL write");
      run_expected = run;
      if (!run && leaf_ready_forbidden_from < 0) begin
        leaf_ready_forbidden_from = cycle + 4;
      end
    endtask

    static task automatic wait_status(input int bit_index, input bit value, input int timeout, input string what);
      logic [31:0] status;
      longint start;
      start = cycle;
      forever begin
        read_register(STATUS_ADDRESS, status, what);
        if (status[bit_index] == value) begin
          break;
        end
        if (cycle - start > timeout) begin
          bench_fail($sformatf("%s: STATUS bit %0d not %0d after %0d cycles", what, bit_index, value, timeout));
          break;
        end
        wait_cycles(16);
      end
    endtask

    // the preload takes about 20 cycles; it waits for the states still in the lane, so a restart
    // while draining may take up to one compression
    static task automatic start_engine(input int timeout = 120);
      set_run(1'b1);
      wait_status(STATUS_ACTIVE, 1'b1, timeout, "engine start");
    endtask

    static task automatic power_on();
      scoreboard_clear();
      rst_n_drive = 1'b0;
      s_axil_aresetn_drive = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk);
      step();
      checks_enabled = 1'b1;
      rst_n_drive = 1'b1;
      s_axil_aresetn_drive = 1'b1;
    endtask

    // every node of a subtree that is not aborted once its leaves are taken, known answers of kind 1,
    // and the level 1 node of each complete pair of an aborted subtree up to the pair that the
    // aborting beat closes
    static function automatic bit node_required(int tag, int level, int index);
      if (record_required[tag][node_base(level) + index]) begin
        return 1'b1;
      end
      if (record_aborted[tag]) begin
        return level == 1 && span_end(1, index) <= record_leaves_accepted[tag]
               && span_end(1, index) <= record_abort_leaf[tag] + 1;
      end
      return span_end(level, index) <= record_leaves_accepted[tag];
    endfunction

    static function automatic bit required_done();
      for (int tag = 0; tag < 16; tag++) begin
        if (record_subtree[tag] < 0) begin
          continue;
        end
        for (int level = 1; level <= 8; level++) begin
          for (int index = 0; index < level_width(level); index++) begin
            if (node_required(tag, level, index) && !record_received[tag][node_base(level) + index]) begin
              return 1'b0;
            end
          end
        end
      end
      return 1'b1;
    endfunction

    static function automatic void report_missing();
      int missing;
      for (int tag = 0; tag < 16; tag++) begin
        if (record_subtree[tag] < 0) begin
          continue;
        end
        missing = 0;
        for (int level = 1; level <= 8; level++) begin
          for (int index = 0; index < level_width(level); index++) begin
            if (node_required(tag, level, index) && !record_received[tag][node_base(level) + index]) begin
              missing++;
            end
          end
        end
        if (missing > 0) begin
          bench_fail($sformatf("subtree %0d (tag %0d) is missing %0d nodes, %0d received, %0d leaves taken",
                               record_subtree[tag], tag, missing, record_received_count[tag],
                               record_leaves_accepted[tag]));
        end
      end
    endfunction

    static task automatic wait_leaves_taken(input int timeout);
      longint start;
      start = cycle;
      while (leaf_queue.size() > 0 || s_leaf_tvalid_drive) begin
        if (cycle - start > timeout) begin
          bench_fail($sformatf("leaf stream stalled: %0d beats still queued after %0d cycles", leaf_queue.size(),
                               timeout));
          break;
        end
        step();
      end
    endtask

    // a gap of 15,000 cycles without a node is far beyond one compression (3,150 cycles at most)
    static task automatic wait_nodes(input int timeout);
      longint start;
      start = cycle;
      forever begin
        wait_cycles(64);
        if (required_done()) begin
          break;
        end
        if (cycle - start > timeout || cycle - (last_node_cycle > start ? last_node_cycle : start) > 15000) begin
          report_missing();
          break;
        end
      end
    endtask

    // drain, then hold the counters and flags to the scoreboard
    static task automatic finish_traffic(input int timeout);
      logic [31:0] value;
      wait_leaves_taken(timeout);
      wait_nodes(timeout);
      wait_cycles(compression_cycles + 400);
      read_register(STATUS_ADDRESS, value, "final STATUS");
      if (value[STATUS_BUSY] !== 1'b0 || value[STATUS_CORE_RESET] !== 1'b0 || value[31:3] !== '0) begin
        bench_fail($sformatf("final STATUS %h", value));
      end
      if (value[STATUS_ACTIVE] !== run_expected) begin
        bench_fail($sformatf("final STATUS %h, ACTIVE should be %0d", value, run_expected));
      end
      read_register(ROOTS_ADDRESS, value, "final ROOTS");
      if (value !== 32'(roots_since_reset)) begin
        bench_fail($sformatf("ROOTS reads %0d, %0d roots were sent", value, roots_since_reset));
      end
      read_register(NODES_ADDRESS, value, "final NODES");
      if (value !== 32'(nodes_since_reset)) begin
        bench_fail($sformatf("NODES reads %0d, %0d nodes were sent", value, nodes_since_reset));
      end
      read_register(ERROR_ADDRESS, value, "final ERROR");
      if ((value[2:0] & ~error_unknown) !== (error_expected & ~error_unknown) || value[31:3] !== '0) begin
        bench_fail($sformatf("ERROR reads %b, expected %b", value[2:0], error_expected));
      end
    endtask

    static task automatic clear_errors(input logic [2:0] flags);
      write_expect(ERROR_ADDRESS, {29'd0, flags}, 4'b0001, OKAY, "ERROR clear");
      error_expected = error_expected & ~flags;
      error_unknown = error_unknown & ~flags;
    endtask

    // resets

    // rst_n, s_axil_aresetn or both, from the current drive point; the leaf source keeps its beat
    // through the first reset edge, so a beat can be taken at the edge that samples rst_n low
    static task automatic apply_reset(input bit core, input bit lite, input int length);
      if (core) begin
        rst_n_drive = 1'b0;
      end
      if (lite) begin
        s_axil_aresetn_drive = 1'b0;
        lite_master_reset();
      end
      step();
      if (core) begin
        leaf_source_reset();
      end
      wait_cycles(length - 1);
      if (core) begin
        rst_n_drive = 1'b1;
        node_forbidden_until = cycle + compression_cycles;
      end
      if (lite) begin
        s_axil_aresetn_drive = 1'b1;
      end
    endtask

    // known answers

    static task automatic check_reference_files();
      logic [767:0] compression_case [16];
      logic [1023:0] permutation_case [16];
      state_t input_state;
      digest_t left;
      digest_t right;
      digest_t digest;
      state_t output_state;
      $readmemh("tests/cases/constants.hex", constants_image);
      model::load_constants(constants_image);
      $readmemh("tests/cases/compression.hex", compression_case);
      for (int n = 0; n < 16; n++) begin
        for (int w = 0; w < 8; w++) begin
          left[w] = compression_case[n][32 * w +: 31];
          right[w] = compression_case[n][32 * (w + 8) +: 31];
          digest[w] = compression_case[n][512 + 32 * w +: 31];
        end
        if (model::compress(left, right) !== digest) begin
          bench_fail($sformatf("bench reference disagrees with compression case %0d", n));
        end
      end
      $readmemh("tests/cases/permutation.hex", permutation_case);
      for (int n = 0; n < 16; n++) begin
        for (int w = 0; w < 16; w++) begin
          input_state[w] = permutation_case[n][32 * w +: 31];
          output_state[w] = permutation_case[n][512 + 32 * w +: 31];
        end
        if (model::permutation(input_state) !== output_state) begin
          bench_fail($sformatf("bench reference disagrees with permutation case %0d", n));
        end
      end
    endtask

    // file nodes against the scoreboard; flag 2 marks a node that an aborted subtree may send
    static task automatic check_node_file(input string path, input int count, input bit flagged);
      logic [15:0] user;
      int tag;
      int level;
      int index;
      int id;
      $readmemh(path, node_line, 0, count - 1);
      for (int n = 0; n < count; n++) begin
        user = node_line[n][271:256];
        tag = int'(user[15:12]);
        level = int'(user[11:8]);
        index = int'(user[7:0]);
        id = node_base(level) + index;
        if (record_subtree[tag] < 0 || level < 1 || level > 8 || index >= level_width(level)) begin
          bench_fail($sformatf("%s line %0d names no node of the queued subtrees", path, n + 1));
          continue;
        end
        if (span_end(level, index) > record_leaf_count[tag]) begin
          bench_fail($sformatf("%s line %0d: node beyond the leaves of its subtree", path, n + 1));
          continue;
        end
        if (node_line[n][255:0] !== node_beat(record_node[tag][id])) begin
          bench_fail($sformatf("%s line %0d: bench reference gives %h", path, n + 1,
                               node_beat(record_node[tag][id])));
        end
        if (flagged && node_line[n][275:272] == 4'd2 && !record_aborted[tag]) begin
          bench_fail($sformatf("%s line %0d: optional node of a subtree that the bench framing completes", path,
                               n + 1));
        end
        record_listed[tag][id] = 1'b1;
        record_required[tag][id] = !flagged || node_line[n][275:272] == 4'd1;
        record_from_file[tag] = 1'b1;
      end

      // the file must list every node that the bench requires
      for (tag = 0; tag < 16; tag++) begin
        if (!record_from_file[tag]) begin
          continue;
        end
        for (level = 1; level <= 8; level++) begin
          for (index = 0; index < level_width(level); index++) begin
            if (!record_aborted[tag] && span_end(level, index) <= record_leaf_count[tag]
                && !record_required[tag][node_base(level) + index]) begin
              bench_fail($sformatf("%s omits level %0d index %0d of tag %0d", path, level, index, tag));
            end
          end
        end
      end
    endtask

    static task automatic queue_beat_file(input string path, input int count);
      $readmemh(path, beat_line, 0, count - 1);
      for (int n = 0; n < count; n++) begin
        queue_beat(beat_line[n][255:0], beat_line[n][256]);
      end
    endtask

    static task automatic test_known();
      cycle_limit = scaled(250000);
      check_reference_files();
      power_on();
      load_constants_from_file();
      queue_beat_file("tests/cases/subtree_leaves.hex", 768);
      check_node_file("tests/cases/subtree_nodes.hex", 765, 1'b0);
      start_engine();
      finish_traffic(scaled(200000));
    endtask

    static task automatic test_framing();
      cycle_limit = scaled(250000);
      power_on();
      load_constants_from_file();
      queue_beat_file("tests/cases/framing_beats.hex", 787);
      check_node_file("tests/cases/framing_nodes.hex", 769, 1'b1);
      start_engine();
      finish_traffic(scaled(200000));
    endtask

    static task automatic test_random();
      cycle_limit = scaled(200000);
      power_on();
      load_constants_from_file();
      leaf_gap_percent = random_below(2) * 20;
      node_ready_percent = 100 - random_below(2) * 30;
      response_delay = random_below(3);
      queue_random_subtree();
      queue_random_leaves(32 + random_below(160), 1'b0, 0);
      start_engine();
      finish_traffic(scaled(180000));
    endtask

    // long node-port stall: admission must stop and every node must still arrive
    static task automatic test_stalls();
      longint leaves_before;
      cycle_limit = scaled(220000);
      power_on();
      load_constants_from_file();
      leaf_gap_percent = 30;
      leaf_pause_percent = 5;
      leaf_pause_cycles = 2000;
      node_ready_percent = 60;
      response_delay = 1;
      queue_random_leaves(256, 1'b1, 2);
      queue_random_leaves(128, 1'b0, 2);
      start_engine();
      wait_cycles(scaled(6000) + random_below(4000));

      // admission can go on for two compressions after the port stops, so the slots are full after three
      node_stall = 1'b1;
      wait_cycles(3 * compression_cycles);
      if (!m_node_tvalid) begin
        bench_fail("no node waiting while m_node_tready is held low");
      end
      leaves_before = leaves_taken;
      wait_cycles(2500);
      if (leaves_taken != leaves_before) begin
        bench_fail($sformatf("%0d leaves taken with all state slots full", leaves_taken - leaves_before));
      end
      node_stall = 1'b0;
      for (int burst = 0; burst < 20; burst++) begin
        wait_cycles(500 + random_below(2000));
        node_stall = 1'b1;
        wait_cycles(50 + random_below(400));
        node_stall = 1'b0;
      end
      finish_traffic(scaled(180000));
    endtask

    static task automatic test_registers();
      logic [31:0] value;
      logic [31:0] status_first;
      logic [31:0] status_second;
      logic [1:0] response;
      logic [1:0] write_response;
      logic [1:0] read_response;
      logic [31:0] read_data;
      bit completed;
      logic [11:0] unmapped [10];
      logic [31:0] rejected_value [5];
      logic [3:0] rejected_strobe [6];
      longint aw_cycle;
      longint ar_cycle;
      longint b_cycle;
      cycle_limit = scaled(150000);
      power_on();
      response_delay = 0;

      // reset values
      read_expect(ID_ADDRESS, ID_VALUE, OKAY, "ID");
      read_expect(CONTROL_ADDRESS, 32'd0, OKAY, "CONTROL after reset");
      read_expect(STATUS_ADDRESS, 32'd0, OKAY, "STATUS after reset");
      read_expect(ERROR_ADDRESS, 32'd0, OKAY, "ERROR after reset");
      read_expect(ROOTS_ADDRESS, 32'd0, OKAY, "ROOTS after reset");
      read_expect(NODES_ADDRESS, 32'd0, OKAY, "NODES after reset");
      read_expect(12'h001, ID_VALUE, OKAY, "ID at offset 1");
      read_expect(12'h003, ID_VALUE, OKAY, "ID at offset 3");
      read_expect(12'h006, 32'd0, OKAY, "CONTROL at offset 6");

      // read-only registers ignore writes
      write_expect(ID_ADDRESS, 32'hffff_ffff, 4'hf, OKAY, "ID write");
      write_expect(STATUS_ADDRESS, 32'hffff_ffff, 4'hf, OKAY, "STATUS write");
      write_expect(ROOTS_ADDRESS, 32'hffff_ffff, 4'hf, OKAY, "ROOTS write");
      write_expect(NODES_ADDRESS, 32'hffff_ffff, 4'hf, OKAY, "NODES write");
      read_expect(ID_ADDRESS, ID_VALUE, OKAY, "ID after write");
      read_expect(STATUS_ADDRESS, 32'd0, OKAY, "STATUS after write");
      read_expect(ROOTS_ADDRESS, 32'd0, OKAY, "ROOTS after write");
      read_expect(NODES_ADDRESS, 32'd0, OKAY, "NODES after write");

      // unmapped offsets
      unmapped = '{12'h018, 12'h01c, 12'h020, 12'h0fc, 12'h100, 12'h3fc, 12'h800, 12'h804, 12'ha5c, 12'hffc};
      foreach (unmapped[n]) begin
        read_expect(unmapped[n], 32'd0, SLVERR, "unmapped read");
        write_expect(unmapped[n], 32'h1234_5678, 4'hf, SLVERR, "unmapped write");
      end

      // every constants word
      for (int word = 0; word < 256; word++) begin
        const_shadow[word] = {1'b0, random_field()};
        write_expect(const_address(word), const_shadow[word], 4'hf, OKAY, "CONST write");
      end
      for (int word = 0; word < 256; word++) begin
        read_expect(const_address(word), const_shadow[word], OKAY, "CONST read");
      end

      // values at or above p and partial strobes are refused
      rejected_value = '{32'h7fff_ffff, 32'h8000_0000, 32'hffff_ffff, 32'hc000_0001, 32'h8000_0005};
      foreach (rejected_value[n]) begin
        write_expect(const_address(20 + n), rejected_value[n], 4'hf, SLVERR, "CONST write of a value >= p");
        read_expect(const_address(20 + n), const_shadow[20 + n], OKAY, "CONST after a refused value");
      end
      rejected_strobe = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1011, 4'b1000};
      foreach (rejected_strobe[n]) begin
        write_expect(const_address(30 + n), 32'h1555_5555, rejected_strobe[n], SLVERR, "CONST partial strobe");
        read_expect(const_address(30 + n), const_shadow[30 + n], OKAY, "CONST after a partial strobe");
      end

      // one word written twice, and address bits 1 and 0
      write_expect(const_address(7), 32'h2aaa_aaaa, 4'hf, OKAY, "CONST first write");
      write_expect(const_address(7), 32'h5555_5555, 4'hf, OKAY, "CONST second write");
      read_expect(const_address(7), 32'h5555_5555, OKAY, "CONST written twice");
      write_expect(const_address(7), 32'h0000_0000, 4'hf, OKAY, "CONST third write");
      read_expect(const_address(7), 32'h0000_0000, OKAY, "CONST written three times");
      const_shadow[7] = 32'h0000_0000;
      write_expect(const_address(9) | 12'h3, 32'h0123_4567, 4'hf, OKAY, "CONST write at offset 3");
      read_expect(const_address(9) | 12'h2, 32'h0123_4567, OKAY, "CONST read at offset 2");
      const_shadow[9] = 32'h0123_4567;

      // CONTROL bit 0 and byte strobes
      write_expect(CONTROL_ADDRESS, 32'hffff_fffe, 4'hf, OKAY, "CONTROL upper bits");
      read_expect(CONTROL_ADDRESS, 32'd0, OKAY, "CONTROL upper bits read as 0");
      write_expect(CONTROL_ADDRESS, 32'hffff_ffff, 4'b1110, OKAY, "CONTROL without byte 0");
      read_expect(CONTROL_ADDRESS, 32'd0, OKAY, "CONTROL unchanged without byte 0");
      read_expect(STATUS_ADDRESS, 32'd0, OKAY, "STATUS with RUN 0");

      leaf_ready_forbidden_from = -1;
      write_expect(CONTROL_ADDRESS, 32'hffff_ffff, 4'b0001, OKAY, "CONTROL RUN");
      run_expected = 1'b1;
      read_expect(CONTROL_ADDRESS, 32'd1, OKAY, "CONTROL with RUN");
      wait_status(STATUS_ACTIVE, 1'b1, 120, "ACTIVE after RUN");
      read_expect(STATUS_ADDRESS, 32'd2, OKAY, "STATUS running and idle");
      read_expect(const_address(3), 32'd0, SLVERR, "CONST read while RUN");
      write_expect(const_address(3), 32'h0000_1111, 4'hf, SLVERR, "CONST write while RUN");

      // RUN cleared during the preload: the preload ends and ACTIVE stays 0
      set_run(1'b0);
      wait_status(STATUS_ACTIVE, 1'b0, 100, "ACTIVE after RUN cleared");
      wait_status(STATUS_BUSY, 1'b0, 100, "BUSY after RUN cleared");
      read_expect(const_address(3), const_shadow[3], OKAY, "CONST unchanged after a refused write");
      leaf_ready_forbidden_from = -1;
      write_expect(CONTROL_ADDRESS, 32'd1, 4'b0001, OKAY, "CONTROL RUN for the preload");
      write_expect(CONTROL_ADDRESS, 32'd0, 4'b0001, OKAY, "CONTROL stop during the preload");
      run_expected = 1'b0;
      leaf_ready_forbidden_from = cycle + 4;
      for (int poll = 0; poll < 12; poll++) begin
        read_register(STATUS_ADDRESS, value, "STATUS after a stop during the preload");
        if (value[STATUS_ACTIVE]) begin
          bench_fail("ACTIVE set after RUN was cleared during the preload");
        end
      end
      if (value[STATUS_BUSY]) begin
        bench_fail("BUSY still set long after a stop during the preload");
      end

      // core reset: register accesses answer, core accesses are refused
      step();
      rst_n_drive = 1'b0;
      wait_cycles(6);
      read_expect(STATUS_ADDRESS, 32'd4, OKAY, "STATUS in core reset");
      read_expect(const_address(5), 32'd0, SLVERR, "CONST read in core reset");
      write_expect(const_address(5), 32'h0000_0055, 4'hf, SLVERR, "CONST write in core reset");
      write_expect(ERROR_ADDRESS, 32'd7, 4'hf, SLVERR, "ERROR write in core reset");
      read_expect(ERROR_ADDRESS, 32'd0, OKAY, "ERROR read in core reset");
      read_expect(ROOTS_ADDRESS, 32'd0, OKAY, "ROOTS in core reset");
      read_expect(ID_ADDRESS, ID_VALUE, OKAY, "ID in core reset");
      write_expect(CONTROL_ADDRESS, 32'd1, 4'hf, OKAY, "CONTROL write in core reset");
      leaf_ready_forbidden_from = -1;
      run_expected = 1'b1;
      read_expect(CONTROL_ADDRESS, 32'd1, OKAY, "CONTROL in core reset");
      step();
      rst_n_drive = 1'b1;
      wait_status(STATUS_ACTIVE, 1'b1, 120, "ACTIVE after a core reset with RUN");
      set_run(1'b0);
      wait_status(STATUS_ACTIVE, 1'b0, 100, "ACTIVE after stop");
      read_expect(const_address(5), const_shadow[5], OKAY, "CONST unchanged after core reset");

      // same-cycle read and write: the write goes first and the read sees it
      step();
      lite_launch();
      s_axil_awaddr_drive = const_address(11);
      s_axil_wdata_drive = 32'h0abc_def0;
      s_axil_wstrb_drive = 4'hf;
      s_axil_awvalid_drive = 1'b1;
      s_axil_wvalid_drive = 1'b1;
      s_axil_araddr_drive = const_address(11);
      s_axil_arvalid_drive = 1'b1;
      s_axil_bready_drive = 1'b1;
      s_axil_rready_drive = 1'b1;
      aw_cycle = -1;
      ar_cycle = -1;
      b_cycle = -1;
      read_data = '0;
      write_response = 2'b11;
      read_response = 2'b11;
      for (int edge_count = 0; edge_count < 400; edge_count++) begin
        lite_edge_wait();
        if (s_axil_awvalid_drive && s_axil_awready) begin
          aw_cycle = cycle;
        end
        if (s_axil_arvalid_drive && s_axil_arready) begin
          ar_cycle = cycle;
        end
        if (s_axil_bvalid && s_axil_bready_drive) begin
          b_cycle = cycle;
          write_response = s_axil_bresp;
        end
        if (s_axil_rvalid && s_axil_rready_drive) begin
          read_data = s_axil_rdata;
          read_response = s_axil_rresp;
          break;
        end
        step();
        if (aw_cycle >= 0) begin
          s_axil_awvalid_drive = 1'b0;
          s_axil_wvalid_drive = 1'b0;
        end
        if (ar_cycle >= 0) begin
          s_axil_arvalid_drive = 1'b0;
        end
        if (b_cycle >= 0) begin
          s_axil_bready_drive = 1'b0;
        end
      end
      step();
      s_axil_awvalid_drive = 1'b0;
      s_axil_wvalid_drive = 1'b0;
      s_axil_arvalid_drive = 1'b0;
      s_axil_bready_drive = 1'b0;
      s_axil_rready_drive = 1'b0;
      if (aw_cycle < 0 || ar_cycle < 0 || b_cycle < 0 || !(aw_cycle < ar_cycle) || !(b_cycle <= ar_cycle)) begin
        bench_fail($sformatf("same-cycle write and read: AW at %0d, B at %0d, AR at %0d", aw_cycle, b_cycle,
                             ar_cycle));
      end
      if (write_response !== OKAY || read_response !== OKAY || read_data !== 32'h0abc_def0) begin
        bench_fail($sformatf("same-cycle write and read: write %b, read %b data %h", write_response,
                             read_response, read_data));
      end
      const_shadow[11] = 32'h0abc_def0;

      // a write address without its data does not hold up a read
      lite_launch();
      s_axil_awaddr_drive = const_address(12);
      s_axil_awvalid_drive = 1'b1;
      s_axil_wvalid_drive = 1'b0;
      s_axil_bready_drive = 1'b1;
      axil_read(const_address(12), read_data, response, completed);
      if (!completed || response !== OKAY || read_data !== const_shadow[12]) begin
        bench_fail("read behind a write address without data");
      end
      lite_launch();
      s_axil_wdata_drive = 32'h0000_0c0c;
      s_axil_wstrb_drive = 4'hf;
      s_axil_wvalid_drive = 1'b1;
      for (int edge_count = 0; edge_count < 400; edge_count++) begin
        lite_edge_wait();
        if (s_axil_awready && s_axil_wready) begin
          break;
        end
      end
      step();
      s_axil_awvalid_drive = 1'b0;
      s_axil_wvalid_drive = 1'b0;
      for (int edge_count = 0; edge_count < 400; edge_count++) begin
        lite_edge_wait();
        if (s_axil_bvalid) begin
          if (s_axil_bresp !== OKAY) begin
            bench_fail("late write data answered with SLVERR");
          end
          break;
        end
      end
      step();
      s_axil_bready_drive = 1'b0;
      const_shadow[12] = 32'h0000_0c0c;
      read_expect(const_address(12), 32'h0000_0c0c, OKAY, "CONST after late write data");

      // BUSY: a stop while states are in flight refuses CONST until the last node is taken
      model::load_constants(const_shadow);
      response_delay = 2;
      queue_random_leaves(48, 1'b0, 0);
      queue_beat(random_beat(0) | {32'h8000_0000, 224'd0}, 1'b0);
      queue_random_leaves(15, 1'b1, 0);
      start_engine();
      wait_cycles(3000);
      set_run(1'b0);
      read_register(STATUS_ADDRESS, status_first, "STATUS before CONST while BUSY");
      axil_read(const_address(13), read_data, response, completed);
      read_register(STATUS_ADDRESS, status_second, "STATUS after CONST while BUSY");
      if (status_first[STATUS_BUSY] && status_second[STATUS_BUSY] && (response !== SLVERR || read_data !== 32'd0)) begin
        bench_fail($sformatf("CONST read while BUSY answered %b %h", response, read_data));
      end
      if (!status_first[STATUS_BUSY]) begin
        bench_fail("BUSY low with states in flight");
      end
      axil_write(const_address(13), 32'h0000_0013, 4'hf, response, completed);
      read_register(STATUS_ADDRESS, status_second, "STATUS after CONST write while BUSY");
      if (status_second[STATUS_BUSY] && response !== SLVERR) begin
        bench_fail($sformatf("CONST write while BUSY answered %b", response));
      end
      if (response == OKAY) begin
        const_shadow[13] = 32'h0000_0013;
      end
      wait_status(STATUS_BUSY, 1'b0, compression_cycles + 2000, "drain after stop");
      read_expect(STATUS_ADDRESS, 32'd0, OKAY, "STATUS drained");
      read_expect(const_address(13), const_shadow[13], OKAY, "CONST after drain");
      last_node_cycle = -1;
      wait_cycles(1000);
      if (last_node_cycle >= 0) begin
        bench_fail("node sent while stopped and idle");
      end
      start_engine();
      finish_traffic(scaled(60000));

      // ERROR is write-one-to-clear on byte 0
      response_delay = 0;
      read_register(ERROR_ADDRESS, value, "ERROR with flags");
      if (value !== 32'b101) begin
        bench_fail($sformatf("ERROR reads %h after an early TLAST and a non-canonical word", value));
      end
      write_expect(ERROR_ADDRESS, 32'd0, 4'hf, OKAY, "ERROR write of 0");
      read_expect(ERROR_ADDRESS, 32'b101, OKAY, "ERROR after a write of 0");
      write_expect(ERROR_ADDRESS, 32'hffff_ffff, 4'b1110, OKAY, "ERROR without byte 0");
      read_expect(ERROR_ADDRESS, 32'b101, OKAY, "ERROR unchanged without byte 0");
      clear_errors(3'b100);
      read_expect(ERROR_ADDRESS, 32'b001, OKAY, "ERROR after clearing NONCANONICAL");
      clear_errors(3'b111);
      read_expect(ERROR_ADDRESS, 32'd0, OKAY, "ERROR cleared");
      finish_traffic(scaled(10000));
      scan_use(1);
      scan_use(2);
    endtask

    // Test mode is entered and left under both resets. In between, constants writes and traffic
    // run with the register file on clk and are not judged. The macros are never enabled in test
    // mode, so the constants memory reads back as before, and after the constants are reloaded
    // the nodes are exact again.
    static task automatic scan_use(input int level);
      logic [1:0] response;
      bit completed;
      int words [18];

      // Bank 1 is disabled in test mode, so every node finished there takes the TUSER of the last
      // node read before, and its level picks the level-buffer pair that the traffic addresses.
      queue_random_leaves(1 << level, 1'b0, 0);
      finish_traffic(scaled(20000));
      if (last_node_level != level) begin
        bench_fail($sformatf("last node before test mode at level %0d, not %0d", last_node_level, level));
      end

      rst_n_drive = 1'b0;
      s_axil_aresetn_drive = 1'b0;
      lite_master_reset();
      step();
      leaf_source_reset();
      wait_cycles(RESET_CYCLES);
      checks_enabled = 1'b0;
      // scan_en stays low: in the stitched netlist it turns every flip-flop into a shift stage,
      // and this sequence needs the register file and the core to keep working in test mode
      test_mode_drive = 1'b1;
      wait_cycles(RESET_CYCLES);
      lite_at_clk = 1'b1;
      rst_n_drive = 1'b1;
      s_axil_aresetn_drive = 1'b1;
      wait_cycles(2);

      // constants writes that must not reach the memory
      for (int n = 0; n < 16; n++) begin
        words[n] = n;
      end
      words[16] = 144;
      words[17] = 145;
      foreach (words[n]) begin
        axil_write(const_address(words[n]), {1'b0, random_field()}, 4'hf, response, completed);
      end

      // traffic in test mode, long enough for compressions to finish into the level buffers
      axil_write(CONTROL_ADDRESS, 32'd1, 4'b0001, response, completed);
      queue_random_leaves(48, 1'b0, 0);
      leaf_offer();
      wait_cycles(2 * compression_cycles);

      rst_n_drive = 1'b0;
      s_axil_aresetn_drive = 1'b0;
      lite_master_reset();
      step();
      leaf_source_reset();
      wait_cycles(RESET_CYCLES);
      test_mode_drive = 1'b0;
      lite_at_clk = 1'b0;
      wait_cycles(RESET_CYCLES);
      checks_enabled = 1'b1;
      rst_n_drive = 1'b1;
      s_axil_aresetn_drive = 1'b1;
      node_forbidden_until = cycle + compression_cycles;
      run_expected = 1'b0;
      leaf_ready_forbidden_from = cycle;

      foreach (words[n]) begin
        read_expect(const_address(words[n]), const_shadow[words[n]], OKAY, "CONST after test mode");
      end
      read_expect(CONTROL_ADDRESS, 32'd0, OKAY, "CONTROL after test mode");
      read_expect(STATUS_ADDRESS, 32'd0, OKAY, "STATUS after test mode");
      read_expect(NODES_ADDRESS, 32'd0, OKAY, "NODES after test mode");
      load_constants_from_file();
      queue_random_leaves(32, 1'b0, 0);
      start_engine();
      finish_traffic(scaled(20000));
    endtask

    // framing errors, stop and drain, and constants access while running
    static task automatic test_errors();
      logic [31:0] status_before;
      logic [31:0] status_after;
      logic [31:0] read_data;
      logic [1:0] response;
      bit completed;
      int aborted_number;
      cycle_limit = scaled(200000);
      power_on();
      load_constants_from_file();
      response_delay = 1;

      queue_random_leaves(101, 1'b1, 0);
      queue_random_leaves(1, 1'b1, 0);
      queue_random_leaves(256, 1'b0, 0);
      queue_beat(random_beat(0), 1'b0);
      queue_beat(random_beat(0), 1'b1);
      queue_random_leaves(160, 1'b0, 4);
      start_engine();

      read_expect(const_address(146), 32'd0, SLVERR, "CONST read while running");
      write_expect(const_address(146), 32'd1, 4'hf, SLVERR, "CONST write while running");

      // stop in the middle of the last subtree, then run again
      while (!(record_subtree[3] == 3 && record_leaves_accepted[3] >= 100)) begin
        step();
      end
      set_run(1'b0);
      read_register(STATUS_ADDRESS, status_before, "STATUS after stop");
      axil_read(const_address(146), read_data, response, completed);
      read_register(STATUS_ADDRESS, status_after, "STATUS after CONST while draining");
      if (status_before[STATUS_BUSY] && status_after[STATUS_BUSY] && response !== SLVERR) begin
        bench_fail($sformatf("CONST read while draining answered %b", response));
      end
      if (status_before[STATUS_ACTIVE]) begin
        bench_fail("ACTIVE still set after RUN was cleared");
      end
      wait_status(STATUS_BUSY, 1'b0, compression_cycles + 2000, "drain");
      last_node_cycle = -1;
      write_expect(const_address(146), 32'h0000_4d54, 4'hf, OKAY, "CONST write while stopped");
      read_expect(const_address(146), 32'h0000_4d54, OKAY, "CONST read while stopped");
      wait_cycles(1500);
      if (last_node_cycle >= 0) begin
        bench_fail("node sent while stopped and drained");
      end
      start_engine();
      write_expect(const_address(146), 32'd2, 4'hf, SLVERR, "CONST write after restart");
      finish_traffic(scaled(150000));
      if (error_expected !== 3'b111) begin
        bench_fail($sformatf("bench expected ERROR %b after the framing cases", error_expected));
      end
      clear_errors(3'b010);
      read_expect(ERROR_ADDRESS, 32'b101, OKAY, "ERROR after clearing TLAST_MISSING");
      clear_errors(3'b101);
      read_expect(ERROR_ADDRESS, 32'd0, OKAY, "ERROR cleared");
    endtask

    // a reset in every clk cycle of one constants access, with the engine stopped
    static task automatic reset_sweep(input bit core, input bit lite, input bit write_access);
      logic [31:0] data;
      logic [1:0] response;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] follow_data;
      logic [1:0] follow_response;
      bit completed;
      bit follow_done;
      bit follow_completed;
      bit reset_released;
      longint start;
      int length;
      int word;
      string what;

      word = 150;
      start = cycle;
      if (write_access) begin
        axil_write(const_address(word), const_shadow[word], 4'hf, response, completed);
      end else begin
        axil_read(const_address(word), data, response, completed);
      end
      length = int'(cycle - start);
      for (int offset = 0; offset <= length + 2; offset++) begin
        word = 150 + offset % 100;
        const_shadow[word] = {1'b0, random_field()};
        write_expect(const_address(word), const_shadow[word], 4'hf, OKAY, "reset sweep set-up");
      end

      for (int offset = 0; offset <= length + 2; offset++) begin
        word = 150 + offset % 100;
        old_value = const_shadow[word];
        new_value = {1'b0, random_field()};
        what = $sformatf("reset sweep (core %0d, lite %0d, %s, offset %0d)", core, lite,
                         write_access ? "write" : "read", offset);
        follow_done = 1'b0;
        follow_completed = 1'b0;
        reset_released = 1'b0;
        completed = 1'b0;
        lite_edge_wait();
        fork
          begin
            step();
            if (write_access) begin
              axil_write(const_address(word), new_value, 4'hf, response, completed, 1'b1);
            end else begin
              axil_read(const_address(word), data, response, completed, 1'b1);
            end
          end
          begin
            step();
            wait_cycles(offset);
            apply_reset(core, lite, RESET_CYCLES);
            reset_released = 1'b1;
            if (!master_busy) begin
              follow_done = 1'b1;
              axil_read(const_address(word), follow_data, follow_response, follow_completed, 1'b1);
            end
          end
        join
        if (!follow_done) begin
          axil_read(const_address(word), follow_data, follow_response, follow_completed);
        end

        // outcome of the interrupted access
        if (completed && response !== OKAY && !(core && response === SLVERR)) begin
          bench_fail($sformatf("%s: answered %b", what, response));
        end
        if (!completed && !lite) begin
          bench_fail($sformatf("%s: access abandoned without s_axil_aresetn", what));
        end
        if (!write_access && completed && response === OKAY && data !== old_value) begin
          bench_fail($sformatf("%s: read %h, expected %h", what, data, old_value));
        end
        if (!write_access && completed && response === SLVERR && data !== 32'd0) begin
          bench_fail($sformatf("%s: refused read returned %h", what, data));
        end

        // first access after the reset
        if (!follow_completed || follow_response !== OKAY) begin
          bench_fail($sformatf("%s: first read after the reset answered %b", what, follow_response));
        end else if (write_access && completed && response === OKAY) begin
          if (follow_data !== new_value) begin
            bench_fail($sformatf("%s: word reads %h after an accepted write of %h", what, follow_data, new_value));
          end
        end else if (write_access) begin
          if (follow_data !== new_value && follow_data !== old_value) begin
            bench_fail($sformatf("%s: word reads %h, neither %h nor %h", what, follow_data, old_value, new_value));
          end
        end else if (follow_data !== old_value) begin
          bench_fail($sformatf("%s: word reads %h, expected %h", what, follow_data, old_value));
        end
        const_shadow[word] = follow_data;
        if (lite) begin
          read_expect(CONTROL_ADDRESS, 32'd0, OKAY, {what, ": CONTROL after s_axil_aresetn"});
        end
        read_expect(STATUS_ADDRESS, 32'd0, OKAY, {what, ": STATUS after the reset"});
      end
    endtask

    // reset in mid-traffic with an access on every port in the first cycle after it
    static task automatic midtraffic_reset(input bit core, input bit lite, input int new_subtrees,
                                           input int new_leaves);
      logic [31:0] data;
      logic [1:0] response;
      bit completed;
      string what;
      what = $sformatf("mid-traffic reset (core %0d, lite %0d)", core, lite);
      while (master_busy) begin
        step();
      end
      step();
      apply_reset(core, lite, RESET_CYCLES);
      if (core) begin
        for (int n = 0; n < new_subtrees; n++) begin
          queue_random_subtree();
        end
        queue_random_leaves(new_leaves, 1'b0, 0);
        leaf_offer();
      end
      node_stall = 1'b0;
      m_node_tready_drive = 1'b1;
      axil_read(STATUS_ADDRESS, data, response, completed, 1'b1);
      if (!completed || response !== OKAY || data[STATUS_CORE_RESET] !== 1'b0) begin
        bench_fail($sformatf("%s: first STATUS read gave %h %b", what, data, response));
      end
      if (core) begin
        read_expect(NODES_ADDRESS, 32'd0, OKAY, {what, ": NODES after the core reset"});
        read_expect(ROOTS_ADDRESS, 32'd0, OKAY, {what, ": ROOTS after the core reset"});
        read_expect(ERROR_ADDRESS, 32'd0, OKAY, {what, ": ERROR after the core reset"});
      end
      if (lite) begin
        read_expect(CONTROL_ADDRESS, 32'd0, OKAY, {what, ": CONTROL after s_axil_aresetn"});
      end
    endtask

    static task automatic test_reset(input bit core, input bit lite);
      cycle_limit = scaled(150000);
      power_on();
      load_constants_from_file();
      reset_sweep(core, lite, 1'b1);
      reset_sweep(core, lite, 1'b0);

      queue_random_subtree();
      queue_random_leaves(64, 1'b0, 0);
      start_engine();
      for (int n = 0; n < 2; n++) begin
        wait_cycles(3000 + random_below(9000));
        midtraffic_reset(core, lite, n == 0 ? 2 : 0, 96);
        if (lite) begin
          wait_cycles(random_below(3000));
          start_engine(compression_cycles + 400);
        end
      end
      finish_traffic(scaled(80000));
    endtask

    // core reset while nodes wait on a stalled port: nothing stale may follow
    static task automatic test_reset_backpressure();
      cycle_limit = scaled(120000);
      power_on();
      load_constants_from_file();
      queue_random_subtree();
      queue_random_subtree();
      start_engine();
      wait_cycles(5000 + random_below(3000));
      node_stall = 1'b1;
      wait_cycles(3000);
      if (!m_node_tvalid) begin
        bench_fail("no node waiting before the reset");
      end
      step();
      rst_n_drive = 1'b0;
      step();
      leaf_source_reset();
      wait_cycles(RESET_CYCLES - 1);
      rst_n_drive = 1'b1;
      node_forbidden_until = cycle + compression_cycles;
      queue_random_subtree();
      leaf_offer();
      node_stall = 1'b0;
      m_node_tready_drive = 1'b1;
      read_expect(NODES_ADDRESS, 32'd0, OKAY, "NODES after the reset");
      finish_traffic(scaled(90000));
    endtask

    // Subtree 0 holds the carry pairs and is closed early. Subtree 1 arrives with non-canonical
    // words, gaps and pauses, and its last pair only after every other node of it has been sent.
    // The first quarter of subtree 2 follows at once, so its level 6 node becomes ready while
    // subtree 1 has nothing ready and still waits for its root.
    static task automatic test_idle();
      cycle_limit = scaled(160000);
      power_on();
      load_constants_from_file();
      response_delay = random_below(3);
      queue_carry_pairs(1'b1);
      leaf_gap_percent = 20;
      leaf_pause_percent = 10;
      leaf_pause_cycles = 3000;
      queue_random_leaves(254, 1'b0, 3);
      start_engine();
      wait_leaves_taken(scaled(120000));

      leaf_gap_percent = 0;
      leaf_pause_percent = 0;
      wait_status(STATUS_BUSY, 1'b0, scaled(60000), "lane drained before the last pair");
      queue_random_leaves(2, 1'b1, 0);
      queue_random_leaves(64, 1'b0, 0);
      finish_traffic(scaled(120000));
    endtask

    // sustained throughput: six subtrees and half of a seventh back to back, measured from the
    // second root to the sixth; the half subtree keeps the lane full until the sixth root
    static task automatic test_workload();
      longint interval_sum;
      longint root_cycles;
      longint cycles_per_compression;
      int roots;
      cycle_limit = scaled(330000);
      power_on();
      load_constants_from_file();
      for (int n = 0; n < 6; n++) begin
        queue_random_subtree();
      end
      queue_random_leaves(128, 1'b0, 0);
      start_engine();
      finish_traffic(scaled(310000));
      roots = root_cycle.size();
      for (int n = 1; n < roots; n++) begin
        $display("root %0d at cycle %0d, %0d after the previous one", n + 1, root_cycle[n],
                 root_cycle[n] - root_cycle[n - 1]);
      end
      if (roots != 6) begin
        bench_fail($sformatf("workload sent %0d roots, expected 6", roots));
        return;
      end
      interval_sum = root_cycle[5] - root_cycle[1];
      root_cycles = (interval_sum + 3) / 4;
      cycles_per_compression = (root_cycles + 254) / 255;
      $display("FIGURE root_cycles %0d", root_cycles);
      $display("FIGURE compression_cycles %0d", cycles_per_compression);
      if (root_cycles > goal_root_cycles || cycles_per_compression > goal_compression_cycles) begin
        bench_fail($sformatf("throughput %0d cycles per root and %0d per compression, goals %0d and %0d",
                             root_cycles, cycles_per_compression, goal_root_cycles, goal_compression_cycles));
      end
    endtask

  endclass

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    end
    if (!$value$plusargs("max_failures=%d", max_failures)) begin
      max_failures = 1;
    end
    if ($value$plusargs("power_units=%d", power_units)) begin
      slot_cycles = 168 / (4 * power_units);
      compression_cycles = 150 * slot_cycles;
      goal_compression_cycles = 10 * slot_cycles;
      goal_root_cycles = power_units == 3 ? 36000 : 255 * goal_compression_cycles;
    end
    for (int word = 0; word < 256; word++) begin
      constants_image[word] = '0;
      const_shadow[word] = '0;
    end
    leaf_current = '{default: '0};
    scoreboard_clear();
    case (test_name)
      "known": sequences::test_known();
      "framing": sequences::test_framing();
      "random": sequences::test_random();
      "stalls": sequences::test_stalls();
      "registers": sequences::test_registers();
      "errors": sequences::test_errors();
      "reset_core": sequences::test_reset(1'b1, 1'b0);
      "reset_lite": sequences::test_reset(1'b0, 1'b1);
      "reset_both": sequences::test_reset(1'b1, 1'b1);
      "reset_backpressure": sequences::test_reset_backpressure();
      "idle": sequences::test_idle();
      "workload": sequences::test_workload();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    sequences::step();
    $display("%s: %0d cycles, %0d leaves taken, %0d nodes since the last core reset", test_name, cycle,
             leaves_taken, nodes_since_reset);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failure(s)", test_name, failures);
    end
    $finish;
  end

endmodule
