module core_smoke_tb #(
  parameter int POWER_UNITS = 3
);

  localparam longint P = 64'h7fffffff;
  localparam longint E = 1717986917;
  localparam int SLOT_CYCLES = 168 / (4 * POWER_UNITS);
  localparam int SUBTREES = 4;
  localparam int KNOWN_SUBTREES = 3;
  localparam int BEATS = 1024;
  localparam longint CYCLE_LIMIT = 600000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         phase_q = 1'b0;
  logic         lite_clk = 1'b0;
  logic [255:0] s_leaf_tdata = '0;
  logic         s_leaf_tvalid = 1'b0;
  logic         s_leaf_tlast = 1'b0;
  logic         s_leaf_tready;
  logic [255:0] m_node_tdata;
  logic [15:0]  m_node_tuser;
  logic         m_node_tvalid;
  logic         m_node_tlast;
  logic         m_node_tready = 1'b1;
  logic         s_axil_aresetn = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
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
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [15:0]  scan_out;

  seosan_mtb #(
    .POWER_UNITS (POWER_UNITS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_lite_phase (phase_q),
    .s_leaf_tdata   (s_leaf_tdata),
    .s_leaf_tvalid  (s_leaf_tvalid),
    .s_leaf_tlast   (s_leaf_tlast),
    .s_leaf_tready  (s_leaf_tready),
    .m_node_tdata   (m_node_tdata),
    .m_node_tuser   (m_node_tuser),
    .m_node_tvalid  (m_node_tvalid),
    .m_node_tlast   (m_node_tlast),
    .m_node_tready  (m_node_tready),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'b000),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'b000),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // clocks: the bench's AXI4-Lite master runs on a divider of the same phase
  always #5 clk = ~clk;

  always @(posedge clk) begin
    phase_q <= ~phase_q;
    lite_clk <= phase_q;
  end

  longint cycle = 0;
  int     roots = 0;
  int     nodes = 0;
  int     errors = 0;
  bit     out_of_reset = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle % 20000 == 0) begin
      $display("cycle %0d: %0d nodes, %0d roots", cycle, nodes, roots);
      $fflush();
    end
  end

  // reference permutation and compression
  logic [31:0]       constants [256];
  longint            round_constant [9][16];
  longint            alpha;
  longint            beta;

  function automatic longint power(longint x, longint exponent);
    longint result = 1;
    while (exponent > 0) begin
      if (exponent[0]) begin
        result = (result * x) % P;
      end
      x = (x * x) % P;
      exponent = exponent >> 1;
    end
    return result;
  endfunction

  function automatic logic [15:0][30:0] matrix(logic [15:0][30:0] x);
    longint m4 [4][4] = '{'{5, 7, 1, 3}, '{4, 6, 1, 1}, '{1, 3, 5, 7}, '{1, 1, 4, 6}};
    longint s [4];
    logic [15:0][30:0] y;
    for (int w = 0; w < 4; w++) begin
      s[w] = (longint'(x[w]) + x[w + 4] + x[w + 8] + x[w + 12]) % P;
    end
    for (int k = 0; k < 4; k++) begin
      for (int row = 0; row < 4; row++) begin
        longint sum = 0;
        for (int column = 0; column < 4; column++) begin
          sum = (sum + m4[row][column] * ((longint'(x[4 * k + column]) + s[column]) % P)) % P;
        end
        y[4 * k + row] = 31'(sum);
      end
    end
    return y;
  endfunction

  function automatic logic [15:0][30:0] permute(logic [15:0][30:0] input_state);
    logic [15:0][30:0] x;
    logic [15:0][30:0] y;
    x = matrix(input_state);
    for (int r = 0; r < 10; r++) begin
      y[0] = 31'(power(x[0], E));
      y[1] = 31'(power(x[1], 5));
      for (int i = 2; i < 16; i++) begin
        longint l;
        longint q;
        l = ((i - 1) * longint'(y[0]) + y[1] + ((i == 2) ? 0 : longint'(x[i - 1]))) % P;
        q = ((l * l) % P + (((i - 1) * alpha) % P) * l % P + ((i - 1) * (i - 1) * beta) % P) % P;
        y[i] = 31'((longint'(x[i]) * q) % P);
      end
      x = matrix(y);
      if (r < 9) begin
        for (int w = 0; w < 16; w++) begin
          x[w] = 31'((longint'(x[w]) + round_constant[r][w]) % P);
        end
      end
    end
    return x;
  endfunction

  function automatic logic [7:0][30:0] compress(logic [7:0][30:0] left, logic [7:0][30:0] right);
    logic [15:0][30:0] x;
    logic [15:0][30:0] permuted;
    logic [7:0][30:0] digest;
    x = {right, left};
    permuted = permute(x);
    for (int j = 0; j < 8; j++) begin
      digest[j] = 31'((longint'(permuted[j]) + x[j] + permuted[j + 8] + x[j + 8]) % P);
    end
    return digest;
  endfunction

  function automatic logic [7:0][30:0] reduce(logic [255:0] beat);
    logic [7:0][30:0] words;
    for (int w = 0; w < 8; w++) begin
      words[w] = 31'(longint'(beat[32 * w +: 32]) % P);
    end
    return words;
  endfunction

  function automatic logic [255:0] widen(logic [7:0][30:0] words);
    logic [255:0] beat;
    for (int w = 0; w < 8; w++) begin
      beat[32 * w +: 32] = {1'b0, words[w]};
    end
    return beat;
  endfunction

  // stimulus and expected nodes, keyed by TUSER
  logic [256:0]     known_leaves [768];
  logic [271:0]     known_nodes [765];
  logic [767:0]     known_compressions [16];
  logic [256:0]     framing_beats [787];
  logic [275:0]     framing_nodes [769];
  logic [255:0]     beat_data [BEATS];
  logic             beat_last [BEATS];
  int               beat_count = 0;
  logic [255:0]     expected_digest [int];
  int               expected_kind [int];
  int               node_seen [int];
  int               required = 0;
  int               required_seen = 0;
  longint           root_cycle [16];

  task automatic expect_subtrees(input int subtrees);
    logic [7:0][30:0] level_words [256];
    logic [7:0][30:0] next_words [128];
    for (int t = 0; t < subtrees; t++) begin
      for (int i = 0; i < 256; i++) begin
        level_words[i] = reduce(beat_data[t * 256 + i]);
      end
      for (int level = 1; level <= 8; level++) begin
        for (int k = 0; k < (256 >> level); k++) begin
          automatic int key = t * 4096 + level * 256 + k;
          next_words[k] = compress(level_words[2 * k], level_words[2 * k + 1]);
          expected_digest[key] = widen(next_words[k]);
          expected_kind[key] = 1;
          required = required + 1;
        end
        for (int k = 0; k < (256 >> level); k++) begin
          level_words[k] = next_words[k];
        end
      end
    end
  endtask

  // AXI4-Lite master; inputs change just after a clock edge, and an output read there holds
  // until the next edge, which is where a handshake seen now completes
  task automatic lite_step();
    @(posedge lite_clk);
    #1;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    lite_step();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (!(s_axil_awready && s_axil_wready)) begin
      lite_step();
    end
    lite_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid) begin
      lite_step();
    end
    response = s_axil_bresp;
    lite_step();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    lite_step();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!s_axil_arready) begin
      lite_step();
    end
    lite_step();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid) begin
      lite_step();
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    lite_step();
    s_axil_rready = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] response_expected,
                            input string name);
    logic [31:0] data;
    logic [1:0]  response;
    axil_read(address, data, response);
    if (data !== value || response !== response_expected) begin
      $display("ERROR %s reads %h response %0d, expected %h response %0d", name, data, response, value,
               response_expected);
      errors = errors + 1;
    end
  endtask

  // leaf source
  int  leaf_index = 0;
  bit  leaves_enabled = 0;
  bit  leaf_taken = 0;

  always begin
    @(posedge clk);
    #1;
    if (leaf_taken) begin
      leaf_index = leaf_index + 1;
    end
    if (leaves_enabled && leaf_index < beat_count) begin
      s_leaf_tvalid = 1'b1;
      s_leaf_tdata = beat_data[leaf_index];
      s_leaf_tlast = beat_last[leaf_index];
    end else begin
      s_leaf_tvalid = 1'b0;
    end
    leaf_taken = s_leaf_tvalid && s_leaf_tready;
  end

  // node sink, with random and long stalls when asked
  bit     stalls = 0;
  longint stall_from = 0;

  always begin
    @(posedge clk);
    #1;
    if (stalls) begin
      m_node_tready = ($urandom() % 4 != 0) && !(cycle >= stall_from && cycle < stall_from + 6000);
    end else begin
      m_node_tready = 1'b1;
    end
  end

  always @(posedge clk) begin
    #1;
    if (m_node_tvalid && m_node_tready) begin
      automatic int tag = m_node_tuser[15:12];
      automatic int level = m_node_tuser[11:8];
      automatic int index = m_node_tuser[7:0];
      automatic int key = tag * 4096 + level * 256 + index;
      nodes = nodes + 1;
      if (!expected_kind.exists(key)) begin
        $display("ERROR unexpected node %0d/%0d/%0d", tag, level, index);
        errors = errors + 1;
      end else begin
        if (node_seen.exists(key)) begin
          $display("ERROR node %0d/%0d/%0d sent twice", tag, level, index);
          errors = errors + 1;
        end
        if (level > 1 && !(node_seen.exists(key - 256 - index) && node_seen.exists(key - 256 - index + 1))) begin
          $display("ERROR node %0d/%0d/%0d sent before its children", tag, level, index);
          errors = errors + 1;
        end
        node_seen[key] = 1;
        if (expected_kind[key] == 1) begin
          required_seen = required_seen + 1;
        end
        if (m_node_tdata !== expected_digest[key]) begin
          $display("ERROR node %0d/%0d/%0d digest %h, expected %h", tag, level, index, m_node_tdata,
                   expected_digest[key]);
          errors = errors + 1;
        end
        if (m_node_tlast !== (level == 8)) begin
          $display("ERROR node %0d/%0d/%0d tlast %b", tag, level, index, m_node_tlast);
          errors = errors + 1;
        end
        if (level == 8) begin
          root_cycle[tag] = cycle;
          roots = roots + 1;
          $display("root of subtree %0d at cycle %0d", tag, cycle);
        end
      end
    end
  end

  // no control output is unknown once both resets have been applied, and no stream port takes
  // a transfer while the core is in reset
  always @(posedge clk) begin
    #1;
    if (out_of_reset && $isunknown({s_leaf_tready, m_node_tvalid, m_node_tlast, s_axil_awready, s_axil_wready,
                                     s_axil_arready, s_axil_bvalid, s_axil_rvalid, s_axil_bresp, s_axil_rresp,
                                     scan_out})) begin
      $display("ERROR unknown control output at cycle %0d", cycle);
      errors = errors + 1;
    end
    if (dut.core_reset && (s_leaf_tready || m_node_tvalid)) begin
      $display("ERROR a stream port is ready or valid during the core reset at cycle %0d", cycle);
      errors = errors + 1;
    end
  end

  // lane occupancy: one start per slot means no idle slot
  longint lane_starts = 0;
  longint window_starts = 0;
  longint window_begin = 0;
  longint window_end = 0;

  always @(posedge clk) begin
    #1;
    if (dut.lane_start) begin
      lane_starts = lane_starts + 1;
      if (roots >= 2 && leaf_index < beat_count) begin
        if (window_starts == 0) begin
          window_begin = cycle;
        end
        window_starts = window_starts + 1;
        window_end = cycle;
      end
    end
  end

  task automatic wait_idle();
    logic [31:0] data;
    logic [1:0]  response;
    do begin
      repeat (50) @(posedge clk);
      axil_read(12'h008, data, response);
    end while (data[0] && cycle < CYCLE_LIMIT);
  endtask

  initial begin
    logic [1:0]       response;
    logic [7:0][30:0] digest;
    logic [31:0]      error_expected;
    bit               framing;
    bit               stopping;
    bit               resetting;

    framing = $test$plusargs("framing");
    stopping = $test$plusargs("stop");
    resetting = $test$plusargs("reset");
    stalls = $test$plusargs("stall");
    if ($test$plusargs("trace")) begin
      $dumpfile("build/unit_core/core_smoke.fst");
      $dumpvars(0, core_smoke_tb);
    end
    $readmemh("tests/cases/constants.hex", constants);
    $readmemh("tests/cases/compression.hex", known_compressions);
    $readmemh("tests/cases/subtree_leaves.hex", known_leaves);
    $readmemh("tests/cases/subtree_nodes.hex", known_nodes);
    $readmemh("tests/cases/framing_beats.hex", framing_beats);
    $readmemh("tests/cases/framing_nodes.hex", framing_nodes);
    for (int r = 0; r < 9; r++) begin
      for (int w = 0; w < 16; w++) begin
        round_constant[r][w] = constants[16 * r + w];
      end
    end
    alpha = constants[144];
    beta = constants[145];

    // reference against the known compressions
    for (int i = 0; i < 16; i++) begin
      digest = compress(reduce(known_compressions[i][255:0]), reduce(known_compressions[i][511:256]));
      if (widen(digest) !== known_compressions[i][767:512]) begin
        $display("ERROR bench reference misses known compression %0d", i);
        errors = errors + 1;
      end
    end

    if (framing) begin
      // framing cases: kind 1 must be sent once, kind 2 at most once
      beat_count = 787;
      for (int i = 0; i < beat_count; i++) begin
        beat_data[i] = framing_beats[i][255:0];
        beat_last[i] = framing_beats[i][256];
      end
      for (int i = 0; i < 769; i++) begin
        automatic int key = framing_nodes[i][271:268] * 4096 + framing_nodes[i][267:264] * 256 +
                            framing_nodes[i][263:256];
        expected_digest[key] = framing_nodes[i][255:0];
        expected_kind[key] = framing_nodes[i][275:272];
        if (framing_nodes[i][275:272] == 1) begin
          required = required + 1;
        end
      end
      error_expected = 32'h7;
    end else begin
      // three known subtrees, then one of random leaves, checked by the bench's own reference
      beat_count = SUBTREES * 256;
      for (int i = 0; i < beat_count; i++) begin
        beat_data[i] = (i < KNOWN_SUBTREES * 256) ? known_leaves[i][255:0] : '0;
        beat_last[i] = (i % 256) == 255;
        if (i >= KNOWN_SUBTREES * 256) begin
          for (int w = 0; w < 8; w++) begin
            beat_data[i][32 * w +: 32] = $urandom() % 32'h7fffffff;
          end
        end
      end
      expect_subtrees(SUBTREES);
      for (int i = 0; i < 765; i++) begin
        automatic int key = known_nodes[i][271:268] * 4096 + known_nodes[i][267:264] * 256 + known_nodes[i][263:256];
        if (expected_digest[key] !== known_nodes[i][255:0]) begin
          $display("ERROR bench reference misses known node %h", known_nodes[i][271:256]);
          errors = errors + 1;
        end
      end
      error_expected = 32'h4;
    end
    $display("reference ready, %0d nodes required", required);

    // both resets together, then constants over AXI4-Lite
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    out_of_reset = 1;
    repeat (4) @(posedge lite_clk);
    for (int a = 0; a < 146; a++) begin
      axil_write(12'h400 + 12'(4 * a), constants[a], response);
      if (response != 2'b00) begin
        $display("ERROR constant write %0d response %0d", a, response);
        errors = errors + 1;
      end
    end
    check_read(12'h400 + 12'(4 * 144), constants[144], 2'b00, "alpha");
    check_read(12'h000, 32'h4D544231, 2'b00, "ID");

    // run
    axil_write(12'h004, 32'h1, response);
    $display("RUN set at cycle %0d", cycle);
    leaves_enabled = 1;
    stall_from = cycle + 30000;
    check_read(12'h400, 32'h0, 2'b10, "CONST while running");

    if (stopping) begin
      // stop in the second subtree, drain, then run again
      while (roots < 1) begin
        @(posedge clk);
      end
      repeat (5000) @(posedge clk);
      axil_write(12'h004, 32'h0, response);
      $display("RUN cleared at cycle %0d with %0d nodes", cycle, nodes);
      wait_idle();
      if (s_leaf_tready) begin
        $display("ERROR leaf stream ready while stopped");
        errors = errors + 1;
      end
      $display("drained at cycle %0d with %0d nodes", cycle, nodes);
      check_read(12'h008, 32'h0, 2'b00, "STATUS after the drain");
      repeat (3000) @(posedge clk);
      axil_write(12'h004, 32'h1, response);
      $display("RUN set again at cycle %0d", cycle);
    end

    if (resetting) begin
      // core reset of minimum length in mid-traffic; the stream then starts again from leaf 0
      repeat (20000) @(posedge clk);
      #1;
      leaves_enabled = 0;
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      #1;
      rst_n = 1'b1;
      $display("core reset at cycle %0d after %0d nodes", cycle, nodes);
      node_seen.delete();
      required_seen = 0;
      nodes = 0;
      roots = 0;
      leaf_index = 0;
      leaf_taken = 0;
      @(posedge clk);
      #1;
      leaves_enabled = 1;
    end

    while (required_seen < required && cycle < CYCLE_LIMIT) begin
      @(posedge clk);
    end
    wait_idle();
    repeat (100) @(posedge clk);

    check_read(12'h014, nodes, 2'b00, "NODES");
    check_read(12'h010, roots, 2'b00, "ROOTS");
    check_read(12'h00C, error_expected, 2'b00, "ERROR");
    check_read(12'h008, 32'h2, 2'b00, "STATUS");
    if (required_seen != required) begin
      $display("ERROR %0d of %0d required nodes received", required_seen, required);
      errors = errors + 1;
    end

    if (!framing && !stalls && !stopping && !resetting) begin
      for (int t = 1; t < SUBTREES; t++) begin
        $display("root interval %0d to %0d: %0d cycles, %0.2f per compression", t - 1, t,
                 root_cycle[t] - root_cycle[t - 1], real'(root_cycle[t] - root_cycle[t - 1]) / 255.0);
      end
      $display("steady window cycles %0d to %0d: %0d lane starts in %0d slots, %0.2f cycles per compression",
               window_begin, window_end, window_starts, (window_end - window_begin) / SLOT_CYCLES + 1,
               real'(window_end - window_begin + SLOT_CYCLES) / real'(window_starts) * 10.0);
      if (window_starts < 1000 || (window_end - window_begin) / SLOT_CYCLES + 1 != window_starts) begin
        $display("ERROR idle lane slots in the steady window");
        errors = errors + 1;
      end
    end
    $display("%0d nodes, %0d roots, %0d lane starts over %0d cycles", nodes, roots, lane_starts, cycle);
    if (errors == 0) begin
      $display("core smoke: PASS");
    end else begin
      $display("core smoke: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
