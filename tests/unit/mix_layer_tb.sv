module mix_layer_tb;
  import mtb_pkg::*;

  localparam longint PRIME = 64'h7fffffff;

  typedef enum int {
    KIND_IDLE,
    KIND_ROUND,
    KIND_LAST,
    KIND_LOAD
  } input_kind_t;

  logic              clk = 1'b0;
  logic              reset;
  logic              state_valid;
  logic              last_round;
  logic [15:0][30:0] state;
  logic              load_valid;
  logic [15:0][30:0] load_state;
  logic [15:0][30:0] round_const;
  logic [7:0][30:0]  half_sum;
  logic              out_valid;
  logic [15:0][30:0] out_state;
  logic              digest_valid;
  logic [7:0][30:0]  digest;

  longint            cycle = 0;
  logic              reset_seen = 1'b0;
  logic              reset_request = 1'b1;
  int                passed = 0;
  int                failed = 0;

  // what each cycle's input asks of later cycles
  logic [15:0][30:0] const_due [longint];
  logic [7:0][30:0]  half_sum_due [longint];
  logic [15:0][30:0] input_words [longint];
  input_kind_t       input_kind [longint];
  logic [15:0][30:0] out_due [longint];
  logic [7:0][30:0]  digest_due [longint];
  logic [15:0][30:0] out_previous;
  logic              out_hold_due = 1'b0;

  always #5 clk = ~clk;

  mtb_mix_layer dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .state_valid  (state_valid),
    .last_round   (last_round),
    .state        (state),
    .load_valid   (load_valid),
    .load_state   (load_state),
    .round_const  (round_const),
    .half_sum     (half_sum),
    .out_valid    (out_valid),
    .out_state    (out_state),
    .digest_valid (digest_valid),
    .digest       (digest)
  );

  // reference arithmetic
  localparam int M4 [4][4] = '{
    '{5, 7, 1, 3},
    '{4, 6, 1, 1},
    '{1, 3, 5, 7},
    '{1, 1, 4, 6}
  };

  function automatic logic [15:0][30:0] mix_reference(
    input logic [15:0][30:0] words,
    input logic [15:0][30:0] constants,
    input logic              add_constants
  );
    logic [15:0][30:0] result;
    longint sum;
    longint weight;
    for (int row = 0; row < 16; row++) begin
      sum = add_constants ? longint'(constants[row]) : 0;
      for (int column = 0; column < 16; column++) begin
        weight = longint'(M4[row % 4][column % 4]);
        if (row / 4 == column / 4) begin
          weight = 2 * weight;
        end
        sum = (sum + weight * longint'(words[column])) % PRIME;
      end
      result[row] = 31'(sum);
    end
    return result;
  endfunction

  function automatic logic [7:0][30:0] digest_reference(
    input logic [15:0][30:0] mixed,
    input logic [7:0][30:0]  halves
  );
    logic [7:0][30:0] result;
    for (int j = 0; j < 8; j++) begin
      result[j] = 31'((longint'(mixed[j]) + longint'(mixed[j + 8]) + longint'(halves[j])) % PRIME);
    end
    return result;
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
    int pick;
    pick = $urandom_range(0, 15);
    for (int w = 0; w < 16; w++) begin
      if (pick == 0) begin
        words[w] = '0;
      end else if (pick == 1) begin
        words[w] = 31'(PRIME - 1);
      end else begin
        words[w] = random_word();
      end
    end
    return words;
  endfunction

  task automatic check_out(longint due);
    if (out_valid !== 1'b1) begin
      $display("FAIL cycle %0d: out_valid low where a result was due", due);
      failed++;
    end else if (out_state !== out_due[due]) begin
      $display("FAIL cycle %0d: out_state mismatch", due);
      for (int w = 0; w < 16; w++) begin
        if (out_state[w] !== out_due[due][w]) begin
          $display("  word %0d: got %h, expected %h", w, out_state[w], out_due[due][w]);
        end
      end
      failed++;
    end else begin
      passed++;
    end
  endtask

  task automatic check_digest(longint due);
    if (digest_valid !== 1'b1) begin
      $display("FAIL cycle %0d: digest_valid low where a digest was due", due);
      failed++;
    end else if (digest !== digest_due[due]) begin
      $display("FAIL cycle %0d: digest mismatch", due);
      failed++;
    end else begin
      passed++;
    end
  endtask

  // checker: outputs seen in the cycle that ends at this edge
  // outputs are unknown until the first reset edge
  always @(posedge clk) begin
    if (!reset_seen) begin
      reset_seen <= reset;
    end else begin
      if (out_due.exists(cycle)) begin
        check_out(cycle);
        out_due.delete(cycle);
      end else if (out_valid !== 1'b0) begin
        $display("FAIL cycle %0d: out_valid is %b with no result due", cycle, out_valid);
        failed++;
      end else if (out_hold_due && out_state !== out_previous) begin
        $display("FAIL cycle %0d: out_state changed without a new result", cycle);
        failed++;
      end
      if (digest_due.exists(cycle)) begin
        check_digest(cycle);
        digest_due.delete(cycle);
      end else if (digest_valid !== 1'b0) begin
        $display("FAIL cycle %0d: digest_valid is %b with no digest due", cycle, digest_valid);
        failed++;
      end
      out_hold_due <= (out_valid === 1'b1) && (reset === 1'b0);
      out_previous <= out_state;
    end
    cycle <= cycle + 1;
  end

  // stimulus changes at the falling edge and belongs to the current cycle
  // The constant and the half-sums of an earlier input are driven in the cycle that it names,
  // and every other cycle gets random values that must not reach the result.
  task automatic drive(input_kind_t kind);
    logic [15:0][30:0] words;
    logic [15:0][30:0] constants;
    logic [15:0][30:0] mixed;
    logic [7:0][30:0]  halves;
    @(negedge clk);
    reset = reset_request;
    words = random_state();
    constants = random_state();
    for (int j = 0; j < 8; j++) begin
      halves[j] = random_word();
    end
    state_valid = (kind == KIND_ROUND) || (kind == KIND_LAST);
    last_round = (kind == KIND_LAST) ? 1'b1 : 1'($urandom_range(0, 1) & (kind != KIND_ROUND));
    load_valid = (kind == KIND_LOAD);
    state = (kind == KIND_LOAD) ? random_state() : words;
    load_state = (kind == KIND_LOAD) ? words : random_state();
    // an associative read would add the key, so each one is guarded
    round_const = random_state();
    if (const_due.exists(cycle)) begin
      round_const = const_due[cycle];
      const_due.delete(cycle);
    end
    half_sum = halves;
    if (half_sum_due.exists(cycle)) begin
      half_sum = half_sum_due[cycle];
      half_sum_due.delete(cycle);
    end
    if (kind != KIND_IDLE) begin
      mixed = mix_reference(words, constants, kind == KIND_ROUND);
      out_due[cycle + 2] = mixed;
    end
    if (kind == KIND_ROUND) begin
      const_due[cycle + 1] = constants;
    end
    if (kind == KIND_LAST) begin
      half_sum_due[cycle + 2] = halves;
      digest_due[cycle + 3] = digest_reference(mixed, halves);
    end
  endtask

  task automatic drive_random(int count, int idle_weight);
    int pick;
    for (int n = 0; n < count; n++) begin
      pick = $urandom_range(0, 2 + idle_weight);
      if (pick == 0) begin
        drive(KIND_ROUND);
      end else if (pick == 1) begin
        drive(KIND_LAST);
      end else if (pick == 2) begin
        drive(KIND_LOAD);
      end else begin
        drive(KIND_IDLE);
      end
    end
  endtask

  task automatic drop_due_after(longint last);
    longint dropped [$];
    foreach (out_due[due]) begin
      if (due > last) begin
        dropped.push_back(due);
      end
    end
    foreach (dropped[n]) begin
      out_due.delete(dropped[n]);
    end
    dropped.delete();
    foreach (digest_due[due]) begin
      if (due > last) begin
        dropped.push_back(due);
      end
    end
    foreach (dropped[n]) begin
      digest_due.delete(dropped[n]);
    end
  endtask

  initial begin
    reset = 1'b1;
    state_valid = 1'b0;
    last_round = 1'b0;
    load_valid = 1'b0;
    state = '0;
    load_state = '0;
    round_const = '0;
    half_sum = '0;
    repeat (4) drive(KIND_IDLE);
    reset_request = 1'b0;

    // the slot pattern: a round, a load in the next cycle, then a pause
    for (int n = 0; n < 20; n++) begin
      drive(n % 3 == 0 ? KIND_LAST : KIND_ROUND);
      drive(KIND_LOAD);
      repeat (12) drive(KIND_IDLE);
    end

    // inputs in consecutive cycles
    drive_random(2000, 0);

    // sparse inputs
    drive_random(600, 4);

    // reset for four cycles with inputs in flight, then an input in the first cycle after it
    drive(KIND_LAST);
    drive(KIND_ROUND);
    drive(KIND_LOAD);
    reset_request = 1'b1;
    drive(KIND_IDLE);
    drop_due_after(cycle);
    repeat (3) drive(KIND_IDLE);
    reset_request = 1'b0;
    drive(KIND_LAST);
    drive_random(200, 0);

    repeat (6) drive(KIND_IDLE);
    if (out_due.size() != 0 || digest_due.size() != 0) begin
      $display("FAIL %0d results never checked", out_due.size() + digest_due.size());
      failed += out_due.size() + digest_due.size();
    end
    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
