module periph_leaf_in_tb;

  localparam logic [31:0] MODULUS = 32'h7FFF_FFFF;

  int passed = 0;
  int failed = 0;
  bit finished = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // watchdog
  initial begin
    while (!finished && $time < 2000000)
      #1000;
    if (!finished) begin
      $display("FAIL bench timed out");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "bench timed out");
    end
  end

  // clock and core reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset;

  initial
    while (!finished)
      #5 clk = ~clk;

  always @(posedge clk)
    reset <= ~rst_n;

  // device under test
  logic accept = 1'b0;
  logic [255:0] s_leaf_tdata = '0;
  logic s_leaf_tvalid = 1'b0;
  logic s_leaf_tlast = 1'b0;
  logic s_leaf_tready;
  logic leaf_valid;
  logic [7:0][30:0] leaf_words;
  logic leaf_last;
  logic leaf_take = 1'b0;
  logic noncanonical;

  mtb_leaf_in u_dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .accept(accept),
    .s_leaf_tdata(s_leaf_tdata),
    .s_leaf_tvalid(s_leaf_tvalid),
    .s_leaf_tlast(s_leaf_tlast),
    .s_leaf_tready(s_leaf_tready),
    .leaf_valid(leaf_valid),
    .leaf_words(leaf_words),
    .leaf_last(leaf_last),
    .leaf_take(leaf_take),
    .noncanonical(noncanonical)
  );

  // reference queue of accepted beats, reduced by the model
  logic [7:0][30:0] expected_words [$];
  logic expected_last [$];
  int accepted = 0;
  int delivered = 0;
  int noncanonical_accepted = 0;
  int noncanonical_pulses = 0;
  bit noncanonical_due = 1'b0;
  bit accept_previous = 1'b0;
  bit reset_previous = 1'b1;

  function automatic logic [30:0] reduce(input logic [31:0] value);
    longint unsigned wide;
    wide = longint'(value) % longint'(MODULUS);
    return wide[30:0];
  endfunction

  function automatic bit is_noncanonical(input logic [31:0] value);
    return value >= MODULUS;
  endfunction

  // every check samples in the middle of the cycle, where the cycle's inputs and outputs are settled
  always @(negedge clk) begin
    int held;
    held = expected_words.size();
    if (reset !== 1'bx) begin
      check(noncanonical === noncanonical_due, "non-canonical pulse one cycle after its beat");
      if (noncanonical)
        noncanonical_pulses++;
      noncanonical_due = 1'b0;
    end
    if (reset === 1'b1) begin
      check(s_leaf_tready === 1'b0, "no ready in reset");
      expected_words.delete();
      expected_last.delete();
    end else if (reset === 1'b0) begin
      check(leaf_valid === (held != 0), "valid exactly while a beat is held");
      if (s_leaf_tready)
        check(accept_previous && !reset_previous, "ready only after a cycle of accept out of reset");
      if (leaf_valid && leaf_take) begin
        if (held == 0) begin
          check(1'b0, "beat delivered that was never accepted");
        end else begin
          check(leaf_words == expected_words[0] && leaf_last == expected_last[0], "beat delivered in order and reduced");
          void'(expected_words.pop_front());
          void'(expected_last.pop_front());
          delivered++;
        end
      end
      if (s_leaf_tvalid && s_leaf_tready) begin
        logic [7:0][30:0] words;
        bit beat_noncanonical;
        beat_noncanonical = 1'b0;
        for (int word = 0; word < 8; word++) begin
          words[word] = reduce(s_leaf_tdata[32 * word +: 32]);
          beat_noncanonical |= is_noncanonical(s_leaf_tdata[32 * word +: 32]);
        end
        check(held < 2 || (leaf_valid && leaf_take), "no beat accepted into a full buffer");
        expected_words.push_back(words);
        expected_last.push_back(s_leaf_tlast);
        accepted++;
        if (beat_noncanonical)
          noncanonical_accepted++;
        noncanonical_due = beat_noncanonical;
      end
    end
    accept_previous = accept;
    reset_previous = reset === 1'b1;
  end

  // leaf source holds each beat until it is taken
  int source_rate = 100;
  int sink_rate = 100;
  bit source_on = 1'b0;
  logic [31:0] special_words [8] = '{32'h7FFF_FFFF, 32'hFFFF_FFFF, 32'h8000_0000, 32'hFFFF_FFFE,
                                     32'h8000_0001, 32'h7FFF_FFFE, 32'h0000_0000, 32'hFFFF_FFFD};

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int word = 0; word < 8; word++) begin
      case ($urandom % 8)
        0: beat[32 * word +: 32] = special_words[$urandom % 8];
        1: beat[32 * word +: 32] = $urandom;
        default: beat[32 * word +: 32] = {1'b0, 31'($urandom % 32'h7FFF_FFFF)};
      endcase
    end
    return beat;
  endfunction

  logic s_leaf_tready_sampled = 1'b0;

  always @(negedge clk)
    s_leaf_tready_sampled <= s_leaf_tready === 1'b1 && reset === 1'b0;

  always @(posedge clk) begin
    #1;
    if (s_leaf_tvalid && s_leaf_tready_sampled)
      s_leaf_tvalid = 1'b0;
    if (!s_leaf_tvalid && source_on && ($urandom % 100) < source_rate) begin
      s_leaf_tdata = random_beat();
      s_leaf_tlast = ($urandom % 4) == 0;
      s_leaf_tvalid = 1'b1;
    end
    leaf_take = ($urandom % 100) < sink_rate;
  end

  int gated_edges = 0;

  always @(posedge u_dut.gated_clk)
    gated_edges++;

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #2;
  endtask

  initial begin
    int count_before;
    int edges_before;

    // reset at its minimum length, then a stopped interface
    cycles(4);
    rst_n = 1'b1;
    cycles(3);
    check(!leaf_valid && !s_leaf_tready, "empty and not ready without accept");
    edges_before = gated_edges;
    cycles(10);
    check(gated_edges == edges_before, "clock stopped while idle");

    // full rate, then random stalls on both sides
    accept = 1'b1;
    source_on = 1'b1;
    sink_rate = 100;
    source_rate = 100;
    cycles(5);
    count_before = accepted;
    cycles(200);
    check(accepted - count_before >= 199, "one beat a cycle at full rate");
    for (int phase = 0; phase < 20; phase++) begin
      source_rate = $urandom % 101;
      sink_rate = $urandom % 101;
      cycles(200);
    end

    // accept low stops acceptance and keeps buffered beats
    sink_rate = 0;
    source_rate = 100;
    cycles(10);
    accept = 1'b0;
    cycles(10);
    count_before = accepted;
    cycles(20);
    check(accepted == count_before, "no beat accepted without accept");
    sink_rate = 100;
    cycles(10);
    check(delivered == accepted, "buffered beats delivered after accept fell");
    accept = 1'b1;
    cycles(20);

    // reset during backpressure: nothing from before it comes out afterwards
    sink_rate = 0;
    source_rate = 100;
    cycles(20);
    check(leaf_valid && !s_leaf_tready, "buffer full under backpressure");
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    count_before = delivered;
    cycles(1);
    check(!leaf_valid, "buffer empty after a reset under backpressure");
    sink_rate = 100;
    cycles(6);
    check(delivered > count_before, "traffic resumes after the reset");

    // reset in mid-traffic with random stalls, then a beat offered right at the end of reset
    source_rate = 70;
    sink_rate = 60;
    for (int trial = 0; trial < 20; trial++) begin
      cycles($urandom % 40);
      rst_n = 1'b0;
      cycles(4 + $urandom % 3);
      rst_n = 1'b1;
    end
    cycles(50);

    // drain
    source_on = 1'b0;
    sink_rate = 100;
    cycles(20);
    check(expected_words.size() == 0 && !leaf_valid, "drained");
    check(noncanonical_pulses == noncanonical_accepted && noncanonical_accepted > 0, "one pulse per non-canonical beat");
    check(delivered > 1000, "enough traffic");

    finished = 1'b1;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "leaf stream checks failed");
  end

endmodule
