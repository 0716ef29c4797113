module quad_lane_tb;
  import mtb_pkg::*;

  localparam longint PRIME = 64'h7fffffff;

  logic              clk = 1'b0;
  logic              reset;
  logic              start;
  logic [15:0][30:0] x;
  logic [30:0]       y0;
  logic [30:0]       y1;
  logic [30:0]       alpha;
  logic [30:0]       beta;
  logic              state_valid;
  logic [15:0][30:0] state;

  longint            cycle = 0;
  logic              reset_seen = 1'b0;
  logic              reset_request = 1'b1;
  int                passed = 0;
  int                failed = 0;
  logic [15:0][30:0] expected [longint];

  always #5 clk = ~clk;

  mtb_quad_lane dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .start       (start),
    .x           (x),
    .y0          (y0),
    .y1          (y1),
    .alpha       (alpha),
    .beta        (beta),
    .state_valid (state_valid),
    .state       (state)
  );

  // reference arithmetic
  function automatic longint mul_mod(longint a, longint b);
    return (a * b) % PRIME;
  endfunction

  function automatic logic [15:0][30:0] lane_reference(
    input logic [15:0][30:0] x_in,
    input logic [30:0]       y0_in,
    input logic [30:0]       y1_in,
    input logic [30:0]       alpha_in,
    input logic [30:0]       beta_in
  );
    logic [15:0][30:0] y;
    longint previous;
    longint linear;
    longint alpha_i;
    longint beta_i;
    longint quadratic;
    y[0] = y0_in;
    y[1] = y1_in;
    for (longint i = 2; i < 16; i++) begin
      previous = (i == 2) ? 0 : longint'(x_in[i - 1]);
      linear = (mul_mod(i - 1, longint'(y0_in)) + longint'(y1_in) + previous) % PRIME;
      alpha_i = mul_mod(i - 1, longint'(alpha_in));
      beta_i = mul_mod((i - 1) * (i - 1), longint'(beta_in));
      quadratic = (mul_mod(linear, linear) + mul_mod(alpha_i, linear) + beta_i) % PRIME;
      y[i] = 31'(mul_mod(longint'(x_in[i]), quadratic));
    end
    return y;
  endfunction

  // field words with the edge values 0, 1 and p-1 weighted up
  function automatic logic [30:0] random_word();
    int pick;
    pick = $urandom_range(0, 19);
    if (pick == 0) return 31'd0;
    if (pick == 1) return 31'd1;
    if (pick == 2) return 31'(PRIME - 1);
    return 31'($urandom() % 32'h7fffffff);
  endfunction

  function automatic logic [15:0][30:0] random_state();
    logic [15:0][30:0] words;
    for (int w = 0; w < 16; w++) begin
      words[w] = random_word();
    end
    return words;
  endfunction

  // checker: outputs seen in the cycle that ends at this edge
  // outputs are unknown until the first reset edge
  always @(posedge clk) begin
    if (!reset_seen) begin
      reset_seen <= reset;
    end else if (expected.exists(cycle)) begin
      if (state_valid !== 1'b1) begin
        $display("FAIL cycle %0d: state_valid low where a state was due", cycle);
        failed++;
      end else if (state !== expected[cycle]) begin
        $display("FAIL cycle %0d: state mismatch", cycle);
        for (int w = 0; w < 16; w++) begin
          if (state[w] !== expected[cycle][w]) begin
            $display("  word %0d: got %h, expected %h", w, state[w], expected[cycle][w]);
          end
        end
        failed++;
      end else begin
        passed++;
      end
      expected.delete(cycle);
    end else if (state_valid !== 1'b0) begin
      $display("FAIL cycle %0d: state_valid is %b with no state due", cycle, state_valid);
      failed++;
    end
    cycle <= cycle + 1;
  end

  // stimulus changes at the falling edge and belongs to the current cycle
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      reset = reset_request;
      start = 1'b0;
      x = random_state();
      y0 = random_word();
      y1 = random_word();
    end
  endtask

  task automatic lane_start(
    input logic [15:0][30:0] x_in,
    input logic [30:0]       y0_in,
    input logic [30:0]       y1_in
  );
    @(negedge clk);
    reset = reset_request;
    start = 1'b1;
    x = x_in;
    y0 = y0_in;
    y1 = y1_in;
    expected[cycle + longint'(LANE_STATE_DELAY)] = lane_reference(x_in, y0_in, y1_in, alpha, beta);
  endtask

  // starts spaced by min_gap to max_gap cycles
  task automatic lane_burst(int count, int min_gap, int max_gap);
    for (int n = 0; n < count; n++) begin
      lane_start(random_state(), random_word(), random_word());
      idle($urandom_range(min_gap, max_gap) - 1);
    end
  endtask

  task automatic set_constants(logic [30:0] alpha_in, logic [30:0] beta_in);
    idle(LANE_STATE_DELAY + 2);
    @(negedge clk);
    alpha = alpha_in;
    beta = beta_in;
  endtask

  initial begin
    logic [15:0][30:0] all_max;
    longint            dropped [$];
    reset = 1'b1;
    start = 1'b0;
    x = '0;
    y0 = '0;
    y1 = '0;
    alpha = 31'd3;
    beta = 31'd7;
    idle(4);
    reset_request = 1'b0;
    idle(3);

    // edge values
    for (int w = 0; w < 16; w++) begin
      all_max[w] = 31'(PRIME - 1);
    end
    set_constants(31'(PRIME - 1), 31'(PRIME - 1));
    lane_start('0, '0, '0);
    idle(13);
    lane_start(all_max, 31'(PRIME - 1), 31'(PRIME - 1));
    idle(13);
    lane_start(all_max, '0, 31'(PRIME - 1));
    idle(13);
    lane_start('0, 31'(PRIME - 1), '0);
    set_constants('0, '0);
    lane_start(all_max, 31'(PRIME - 1), 31'(PRIME - 1));
    idle(13);
    lane_start(all_max, 31'd1, 31'd1);
    set_constants(31'd1, 31'(PRIME - 1));
    lane_burst(6, 14, 14);

    // random states back to back
    for (int batch = 0; batch < 8; batch++) begin
      set_constants(random_word(), random_word());
      lane_burst(40, 14, 14);
    end

    // random spacing
    set_constants(random_word(), random_word());
    lane_burst(60, 14, 40);

    // reset for four cycles while two states are in flight, then a start in the first cycle after it
    lane_start(random_state(), random_word(), random_word());
    idle(13);
    lane_start(random_state(), random_word(), random_word());
    idle(5);
    reset_request = 1'b1;
    idle(1);
    foreach (expected[due]) begin
      if (due > cycle) begin
        dropped.push_back(due);
      end
    end
    foreach (dropped[n]) begin
      expected.delete(dropped[n]);
    end
    idle(3);
    reset_request = 1'b0;
    lane_burst(10, 14, 14);

    idle(LANE_STATE_DELAY + 4);
    if (expected.size() != 0) begin
      $display("FAIL %0d states never checked", expected.size());
      failed += expected.size();
    end
    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
