module power_unit_tb;

  localparam longint MODULUS = 64'h7fffffff;
  localparam longint INVERSE_EXPONENT = 64'd1717986917;
  localparam int DEADLINE = 168;
  localparam int RESTART_SPACING = 168;

  logic        clk;
  logic        reset;
  logic        scan_en;
  logic        start;
  logic [1:0]  start_thread;
  logic [30:0] start_x0;
  logic [30:0] start_x1;
  logic [1:0]  read_thread;
  logic [30:0] result_y0;
  logic [30:0] result_y1;
  logic [3:0]  thread_busy;

  mtb_power_unit u_power_unit (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(start),
    .start_thread(start_thread),
    .start_x0(start_x0),
    .start_x1(start_x1),
    .read_thread(read_thread),
    .result_y0(result_y0),
    .result_y1(result_y1),
    .thread_busy(thread_busy)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // reference arithmetic
  function automatic longint power_mod(input longint base, input longint exponent);
    longint result;
    longint square;
    longint remaining;
    result = 1;
    square = base % MODULUS;
    remaining = exponent;
    while (remaining != 0) begin
      if (remaining[0]) begin
        result = (result * square) % MODULUS;
      end
      square = (square * square) % MODULUS;
      remaining = remaining >> 1;
    end
    return result;
  endfunction

  function automatic logic [30:0] random_canonical();
    logic [30:0] value;
    value = 31'($urandom);
    while (value == 31'h7fffffff) begin
      value = 31'($urandom);
    end
    return value;
  endfunction

  logic [30:0] edge_values [8];

  function automatic logic [30:0] pick_operand();
    if ($urandom_range(3) == 0) begin
      return edge_values[$urandom_range(7)];
    end
    return random_canonical();
  endfunction

  // scoreboard
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          chains = 0;
  int          latency_min = 1 << 30;
  int          latency_max = 0;
  logic        in_reset = 1'b1;
  logic        pending [4];
  logic        has_result [4];
  int          start_cycle [4];
  logic [30:0] pending_x0 [4];
  logic [30:0] pending_y0 [4];
  logic [30:0] pending_y1 [4];
  logic [30:0] expected_y0 [4];
  logic [30:0] expected_y1 [4];

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_held(input int k, input logic [30:0] y0, input logic [30:0] y1);
    if (y0 === expected_y0[k] && y1 === expected_y1[k]) begin
      passed++;
    end else begin
      fail($sformatf("thread %0d holds %h %h, expected %h %h", k, y0, y1, expected_y0[k], expected_y1[k]));
    end
  endtask

  // every cycle: read all four result pairs and check them against the scoreboard
  task automatic monitor();
    logic [30:0] y0;
    logic [30:0] y1;
    if ($isunknown(thread_busy)) begin
      fail("thread_busy unknown");
      return;
    end
    if (in_reset) begin
      return;
    end
    for (int k = 0; k < 4; k++) begin
      read_thread = 2'(k);
      #1;
      y0 = result_y0;
      y1 = result_y1;
      if (pending[k]) begin
        if (thread_busy[k]) begin
          if (cycle - start_cycle[k] >= DEADLINE) begin
            fail($sformatf("thread %0d still busy %0d cycles after its start", k, cycle - start_cycle[k]));
            pending[k] = 1'b0;
            has_result[k] = 1'b0;
          end else if (has_result[k]) begin
            check_held(k, y0, y1);
          end
        end else if (cycle == start_cycle[k] + 1) begin
          fail($sformatf("thread %0d not busy after its start", k));
          pending[k] = 1'b0;
          has_result[k] = 1'b0;
        end else begin
          // chain complete
          latency_min = (cycle - start_cycle[k] < latency_min) ? cycle - start_cycle[k] : latency_min;
          latency_max = (cycle - start_cycle[k] > latency_max) ? cycle - start_cycle[k] : latency_max;
          chains++;
          pending[k] = 1'b0;
          has_result[k] = 1'b1;
          expected_y0[k] = pending_y0[k];
          expected_y1[k] = pending_y1[k];
          check_held(k, y0, y1);
          if (power_mod(longint'({33'd0, y0}), 5) != longint'({33'd0, pending_x0[k]})) begin
            fail($sformatf("thread %0d: y0 %h to the fifth is not x0 %h", k, y0, pending_x0[k]));
          end
        end
      end else begin
        if (thread_busy[k]) begin
          fail($sformatf("thread %0d busy without a start", k));
        end
        if (has_result[k]) begin
          check_held(k, y0, y1);
        end
      end
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    start = 1'b0;
    monitor();
  endtask

  function automatic logic thread_free(input int k);
    return !pending[k] && (!has_result[k] || cycle - start_cycle[k] >= RESTART_SPACING);
  endfunction

  task automatic start_chain(input int k, input logic [30:0] x0, input logic [30:0] x1);
    start = 1'b1;
    start_thread = 2'(k);
    start_x0 = x0;
    start_x1 = x1;
    pending[k] = 1'b1;
    start_cycle[k] = cycle;
    pending_x0[k] = x0;
    pending_y0[k] = 31'(power_mod(longint'({33'd0, x0}), INVERSE_EXPONENT));
    pending_y1[k] = 31'(power_mod(longint'({33'd0, x1}), 5));
  endtask

  task automatic apply_reset(input int cycles);
    reset = 1'b1;
    in_reset = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      next_cycle();
      if (thread_busy !== 4'b0000) begin
        fail($sformatf("thread_busy %b during reset", thread_busy));
      end
    end
    reset = 1'b0;
    in_reset = 1'b0;
    for (int k = 0; k < 4; k++) begin
      pending[k] = 1'b0;
      has_result[k] = 1'b0;
    end
  endtask

  task automatic wait_idle();
    while (pending[0] || pending[1] || pending[2] || pending[3]) begin
      next_cycle();
    end
  endtask

  // the unit's share of the core cadence: a start every 42 cycles, threads in turn
  task automatic run_round_robin(input int starts);
    int k;
    k = 0;
    for (int n = 0; n < starts; n++) begin
      while (!thread_free(k)) begin
        next_cycle();
      end
      start_chain(k, pick_operand(), pick_operand());
      for (int i = 0; i < RESTART_SPACING / 4; i++) begin
        next_cycle();
      end
      k = (k + 1) % 4;
    end
  endtask

  // the fastest legal pattern: four starts in consecutive cycles, each thread again after 168
  task automatic run_back_to_back(input int rounds);
    for (int n = 0; n < 4 * rounds; n++) begin
      while (!thread_free(n % 4)) begin
        next_cycle();
      end
      start_chain(n % 4, pick_operand(), pick_operand());
      next_cycle();
    end
  endtask

  // random legal spacing: any free thread, at random gaps
  task automatic run_random(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      if ($urandom_range(5) == 0) begin
        int k;
        k = $urandom_range(3);
        if (thread_free(k)) begin
          start_chain(k, pick_operand(), pick_operand());
        end
      end
      next_cycle();
    end
  endtask

  // one pair of edge values on every thread
  task automatic run_edges();
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j += 4) begin
        for (int k = 0; k < 4; k++) begin
          while (!thread_free(k)) begin
            next_cycle();
          end
          start_chain(k, edge_values[i], edge_values[(j + k + i) % 8]);
          next_cycle();
        end
      end
    end
  endtask

  initial begin
    edge_values[0] = 31'd0;
    edge_values[1] = 31'd1;
    edge_values[2] = 31'h7ffffffe;
    edge_values[3] = 31'h40000000;
    edge_values[4] = 31'h7ffffffd;
    edge_values[5] = 31'd2;
    edge_values[6] = 31'h3fffffff;
    edge_values[7] = 31'h40000001;

    reset = 1'b1;
    scan_en = 1'b0;
    start = 1'b0;
    start_thread = '0;
    start_x0 = '0;
    start_x1 = '0;
    read_thread = '0;
    for (int k = 0; k < 4; k++) begin
      pending[k] = 1'b0;
      has_result[k] = 1'b0;
      start_cycle[k] = 0;
    end

    apply_reset(4);

    run_edges();
    run_round_robin(48);
    run_back_to_back(12);
    run_random(4000);

    // reset while every thread is busy, then a start in the first cycle after it
    run_back_to_back(1);
    for (int i = 0; i < 60; i++) begin
      next_cycle();
    end
    apply_reset(4);
    start_chain(2, pick_operand(), pick_operand());
    next_cycle();
    run_back_to_back(4);
    run_random(2000);

    wait_idle();
    for (int i = 0; i < 20; i++) begin
      next_cycle();
    end

    $display("power_unit_tb: %0d chains, latency %0d to %0d cycles", chains, latency_min, latency_max);
    $display("power_unit_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("power_unit_tb: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
