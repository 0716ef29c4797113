module core_smoke_tb;

  localparam longint P = 64'h7fffffff;
  localparam longint E = 1717986917;
  localparam int SUBTREES = 4;
  localparam int KNOWN_SUBTREES = 3;
  localparam longint CYCLE_LIMIT = 220000;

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

  seosan_mtb dut (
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

  // stimulus and expected nodes
  logic [256:0]     known_leaves [768];
  logic [271:0]     known_nodes [765];
  logic [767:0]     known_compressions [16];
  logic [255:0]     leaf_beat [SUBTREES * 256];
  logic [255:0]     expected [SUBTREES][9][128];
  logic             seen [SUBTREES][9][128];
  longint           root_cycle [SUBTREES];

  task automatic build_expected();
    logic [7:0][30:0] level_words [256];
    logic [7:0][30:0] next_words [128];
    for (int t = 0; t < SUBTREES; t++) begin
      for (int i = 0; i < 256; i++) begin
        level_words[i] = reduce(leaf_beat[t * 256 + i]);
      end
      for (int level = 1; level <= 8; level++) begin
        for (int k = 0; k < (256 >> level); k++) begin
          next_words[k] = compress(level_words[2 * k], level_words[2 * k + 1]);
          expected[t][level][k] = widen(next_words[k]);
          seen[t][level][k] = 1'b0;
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
    if (leaves_enabled && leaf_index < SUBTREES * 256) begin
      s_leaf_tvalid = 1'b1;
      s_leaf_tdata = leaf_beat[leaf_index];
      s_leaf_tlast = (leaf_index % 256) == 255;
    end else begin
      s_leaf_tvalid = 1'b0;
    end
    leaf_taken = s_leaf_tvalid && s_leaf_tready;
  end

  // node sink and checks
  always @(posedge clk) begin
    #1;
    if (m_node_tvalid && m_node_tready) begin
      automatic int tag = m_node_tuser[15:12];
      automatic int level = m_node_tuser[11:8];
      automatic int index = m_node_tuser[7:0];
      nodes = nodes + 1;
      if (tag >= SUBTREES || level < 1 || level > 8 || index >= (256 >> level)) begin
        $display("ERROR node with tuser %h out of range", m_node_tuser);
        errors = errors + 1;
      end else begin
        if (seen[tag][level][index]) begin
          $display("ERROR node %0d/%0d/%0d sent twice", tag, level, index);
          errors = errors + 1;
        end
        if (level > 1 && !(seen[tag][level - 1][2 * index] && seen[tag][level - 1][2 * index + 1])) begin
          $display("ERROR node %0d/%0d/%0d sent before its children", tag, level, index);
          errors = errors + 1;
        end
        seen[tag][level][index] = 1'b1;
        if (m_node_tdata !== expected[tag][level][index]) begin
          $display("ERROR node %0d/%0d/%0d digest %h, expected %h", tag, level, index, m_node_tdata,
                   expected[tag][level][index]);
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

  // no control output is unknown once both resets have been applied
  always @(posedge clk) begin
    #1;
    if (out_of_reset && $isunknown({s_leaf_tready, m_node_tvalid, m_node_tlast, s_axil_awready, s_axil_wready,
                                     s_axil_arready, s_axil_bvalid, s_axil_rvalid, s_axil_bresp, s_axil_rresp,
                                     scan_out})) begin
      $display("ERROR unknown control output at cycle %0d", cycle);
      errors = errors + 1;
    end
  end

  // lane occupancy: one start per 14-cycle slot means no idle slot
  longint lane_starts = 0;
  longint window_starts = 0;
  longint window_begin = 0;
  longint window_end = 0;

  always @(posedge clk) begin
    #1;
    if (dut.lane_start) begin
      lane_starts = lane_starts + 1;
      if (roots >= 2 && leaf_index < SUBTREES * 256) begin
        if (window_starts == 0) begin
          window_begin = cycle;
        end
        window_starts = window_starts + 1;
        window_end = cycle;
      end
    end
  end

  initial begin
    logic [1:0]  response;
    logic [31:0] data;
    logic [7:0][30:0] digest;

    if ($test$plusargs("trace")) begin
      $dumpfile("build/unit_core/core_smoke.fst");
      $dumpvars(0, core_smoke_tb);
    end
    $readmemh("tests/cases/constants.hex", constants);
    $readmemh("tests/cases/compression.hex", known_compressions);
    $readmemh("tests/cases/subtree_leaves.hex", known_leaves);
    $readmemh("tests/cases/subtree_nodes.hex", known_nodes);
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

    // three known subtrees, then one of random leaves
    for (int i = 0; i < KNOWN_SUBTREES * 256; i++) begin
      leaf_beat[i] = known_leaves[i][255:0];
    end
    for (int i = KNOWN_SUBTREES * 256; i < SUBTREES * 256; i++) begin
      for (int w = 0; w < 8; w++) begin
        leaf_beat[i][32 * w +: 32] = $urandom() % 32'h7fffffff;
      end
    end
    build_expected();
    for (int i = 0; i < 765; i++) begin
      automatic int t = known_nodes[i][271:268];
      automatic int l = known_nodes[i][267:264];
      automatic int k = known_nodes[i][263:256];
      if (expected[t][l][k] !== known_nodes[i][255:0]) begin
        $display("ERROR bench reference misses known node %0d/%0d/%0d", t, l, k);
        errors = errors + 1;
      end
    end
    $display("reference ready at cycle %0d", cycle);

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
    axil_read(12'h400 + 12'(4 * 144), data, response);
    if (data !== constants[144] || response != 2'b00) begin
      $display("ERROR constant read back %h response %0d", data, response);
      errors = errors + 1;
    end
    axil_read(12'h000, data, response);
    if (data !== 32'h4D544231) begin
      $display("ERROR ID reads %h", data);
      errors = errors + 1;
    end

    // run
    axil_write(12'h004, 32'h1, response);
    $display("RUN set at cycle %0d", cycle);
    leaves_enabled = 1;
    while (roots < SUBTREES && cycle < CYCLE_LIMIT) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);

    axil_read(12'h014, data, response);
    if (data != nodes) begin
      $display("ERROR NODES reads %0d, %0d seen", data, nodes);
      errors = errors + 1;
    end
    axil_read(12'h010, data, response);
    if (data != roots) begin
      $display("ERROR ROOTS reads %0d, %0d seen", data, roots);
      errors = errors + 1;
    end
    axil_read(12'h00C, data, response);
    $display("ERROR register %h", data);
    if (data != 32'h4) begin
      $display("ERROR the error register should read 4 after the known subtrees");
      errors = errors + 1;
    end
    axil_read(12'h008, data, response);
    $display("STATUS %h", data);

    if (nodes != SUBTREES * 255) begin
      $display("ERROR %0d nodes received, %0d expected", nodes, SUBTREES * 255);
      errors = errors + 1;
    end
    for (int t = 1; t < SUBTREES; t++) begin
      if (root_cycle[t] > root_cycle[t - 1]) begin
        $display("root interval %0d to %0d: %0d cycles, %0.2f per compression", t - 1, t,
                 root_cycle[t] - root_cycle[t - 1], real'(root_cycle[t] - root_cycle[t - 1]) / 255.0);
      end
    end
    if (window_starts > 1) begin
      $display("steady window cycles %0d to %0d: %0d lane starts in %0d slots, %0.2f cycles per compression",
               window_begin, window_end, window_starts, (window_end - window_begin) / 14 + 1,
               real'(window_end - window_begin + 14) / real'(window_starts) * 10.0);
      if ((window_end - window_begin) / 14 + 1 != window_starts) begin
        $display("ERROR idle lane slots in the steady window");
        errors = errors + 1;
      end
    end
    $display("lane starts %0d over %0d cycles", lane_starts, cycle);
    if (errors == 0) begin
      $display("core smoke: PASS");
    end else begin
      $display("core smoke: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
