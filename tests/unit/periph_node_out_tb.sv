module periph_node_out_tb;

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
  logic node_valid = 1'b0;
  logic [7:0][30:0] node_words = '0;
  logic [15:0] node_user = '0;
  logic node_last = 1'b0;
  logic node_ready;
  logic [255:0] m_node_tdata;
  logic [15:0] m_node_tuser;
  logic m_node_tvalid;
  logic m_node_tlast;
  logic m_node_tready = 1'b0;
  logic node_sent;

  mtb_node_out u_dut (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .node_valid(node_valid),
    .node_words(node_words),
    .node_user(node_user),
    .node_last(node_last),
    .node_ready(node_ready),
    .m_node_tdata(m_node_tdata),
    .m_node_tuser(m_node_tuser),
    .m_node_tvalid(m_node_tvalid),
    .m_node_tlast(m_node_tlast),
    .m_node_tready(m_node_tready),
    .node_sent(node_sent)
  );

  // reference queue of beats taken from the core
  logic [255:0] expected_data [$];
  logic [15:0] expected_user [$];
  logic expected_last [$];
  int pushed = 0;
  int sent = 0;
  int sent_pulses = 0;
  bit sent_due = 1'b0;
  bit stall_hold = 1'b0;
  bit reset_previous = 1'b1;
  logic [255:0] data_previous;
  logic [15:0] user_previous;
  logic last_previous;

  // every check samples in the middle of the cycle, where the cycle's inputs and outputs are settled
  always @(negedge clk) begin
    int held;
    held = expected_data.size();
    if (reset !== 1'bx) begin
      check(node_sent === sent_due, "sent pulse one cycle after its beat");
      if (node_sent)
        sent_pulses++;
      sent_due = 1'b0;
    end
    if (reset === 1'b0 && reset_previous)
      check(m_node_tvalid === 1'b0 && m_node_tlast === 1'b0 && node_sent === 1'b0 && node_ready === 1'b0,
            "control outputs known and low after reset");
    if (reset === 1'b1) begin
      check(m_node_tvalid === 1'b0, "no valid in reset");
      expected_data.delete();
      expected_user.delete();
      expected_last.delete();
      stall_hold = 1'b0;
    end else if (reset === 1'b0) begin
      check(m_node_tvalid === (held != 0), "valid exactly while a beat is held");
      check(!node_ready || held < 2, "ready only with room");
      if (!reset_previous)
        check(node_ready === (held < 2), "ready whenever there is room");
      if (stall_hold)
        check(m_node_tvalid && m_node_tdata == data_previous && m_node_tuser == user_previous && m_node_tlast == last_previous,
              "beat held until taken");
      if (m_node_tvalid && held != 0)
        check(m_node_tdata == expected_data[0] && m_node_tuser == expected_user[0] && m_node_tlast == expected_last[0],
              "beat offered in order");
      stall_hold = m_node_tvalid && !m_node_tready;
      data_previous = m_node_tdata;
      user_previous = m_node_tuser;
      last_previous = m_node_tlast;
      if (m_node_tvalid && m_node_tready && held != 0) begin
        void'(expected_data.pop_front());
        void'(expected_user.pop_front());
        void'(expected_last.pop_front());
        sent++;
        sent_due = 1'b1;
      end
      if (node_valid && node_ready) begin
        logic [255:0] data;
        check(held < 2 || (m_node_tvalid && m_node_tready), "no beat taken into a full buffer");
        for (int word = 0; word < 8; word++)
          data[32 * word +: 32] = {1'b0, node_words[word]};
        expected_data.push_back(data);
        expected_user.push_back(node_user);
        expected_last.push_back(node_last);
        pushed++;
      end
    end
    reset_previous = reset !== 1'b0;
  end

  // core side offers beats at random, the sink stalls at random
  int source_rate = 100;
  int sink_rate = 100;
  bit source_on = 1'b0;

  always @(posedge clk) begin
    #1;
    node_valid = source_on && ($urandom % 100) < source_rate;
    for (int word = 0; word < 8; word++)
      node_words[word] = 31'($urandom);
    node_user = 16'($urandom);
    node_last = node_user[11:8] == 4'd8;
    m_node_tready = ($urandom % 100) < sink_rate;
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

    // reset at its minimum length, then an idle port
    cycles(4);
    rst_n = 1'b1;
    cycles(3);
    check(!m_node_tvalid && node_ready, "empty and ready after reset");
    edges_before = gated_edges;
    cycles(10);
    check(gated_edges == edges_before, "clock stopped while idle");

    // full rate, then random stalls on both sides
    source_on = 1'b1;
    sink_rate = 100;
    source_rate = 100;
    cycles(5);
    count_before = sent;
    cycles(200);
    check(sent - count_before >= 199, "one beat a cycle at full rate");
    for (int phase = 0; phase < 20; phase++) begin
      source_rate = $urandom % 101;
      sink_rate = $urandom % 101;
      cycles(200);
    end

    // long stall on the port
    sink_rate = 0;
    source_rate = 100;
    cycles(3000);
    check(m_node_tvalid && !node_ready, "buffer full under a long stall");
    sink_rate = 100;
    cycles(50);

    // reset during backpressure: nothing from before it comes out afterwards
    sink_rate = 0;
    cycles(20);
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    source_on = 1'b0;
    cycles(1);
    check(!m_node_tvalid, "port empty after a reset under backpressure");
    sink_rate = 100;
    cycles(10);
    check(!m_node_tvalid, "no old beat offered after the reset");
    source_on = 1'b1;

    // reset in mid-traffic with random stalls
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
    check(expected_data.size() == 0 && !m_node_tvalid, "drained");
    check(sent_pulses == sent, "one sent pulse per beat taken");
    check(sent > 1000, "enough traffic");

    finished = 1'b1;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "node stream checks failed");
  end

endmodule
