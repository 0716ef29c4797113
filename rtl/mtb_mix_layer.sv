module mtb_mix_layer (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              state_valid,
  input  logic              last_round,
  input  logic [15:0][30:0] state,
  input  logic              load_valid,
  input  logic [15:0][30:0] load_state,
  input  logic [15:0][30:0] round_const,
  input  logic [7:0][30:0]  half_sum,
  output logic              out_valid,
  output logic [15:0][30:0] out_state,
  output logic              digest_valid,
  output logic [7:0][30:0]  digest
);

  // carry-save step; the carry out of bit 30 re-enters at bit 0, since 2^31 = 1 mod p
  function automatic logic [1:0][30:0] carry_save(
    input logic [30:0] a,
    input logic [30:0] b,
    input logic [30:0] c
  );
    logic [30:0] carry;
    logic [1:0][30:0] result;
    carry = (a & b) | (a & c) | (b & c);
    result[0] = a ^ b ^ c;
    result[1] = {carry[29:0], carry[30]};
    return result;
  endfunction

  // Parallel-prefix sum with its carry out fed back in. Callers never pass p as both operands,
  // so the result is canonical.
  function automatic logic [30:0] modular_add(
    input logic [30:0] a,
    input logic [30:0] b
  );
    logic [30:0] bit_generate;
    logic [30:0] bit_propagate;
    logic [30:0] group_generate;
    logic [30:0] group_propagate;
    logic [30:0] next_generate;
    logic [30:0] next_propagate;
    logic        end_carry;
    logic [30:0] carry;
    int          source;
    bit_generate = a & b;
    bit_propagate = a ^ b;
    group_generate = bit_generate;
    group_propagate = bit_propagate;

    // sklansky tree
    for (int level = 0; level < 5; level++) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int i = 0; i < 31; i++) begin
        if (((i >> level) & 1) == 1) begin
          source = ((i >> level) << level) - 1;
          next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[source]);
          next_propagate[i] = group_propagate[i] & group_propagate[source];
        end
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end

    // a + b + 1 carries out exactly when a + b >= p
    end_carry = group_generate[30] | group_propagate[30];
    carry[0] = end_carry;
    carry[30:1] = group_generate[29:0] | (group_propagate[29:0] & {30{end_carry}});
    return bit_propagate ^ carry;
  endfunction

  // Every caller puts a canonical word among the first three operands, so the two rows left
  // for the final sum are never both p.
  function automatic logic [30:0] modular_sum3(
    input logic [30:0] a,
    input logic [30:0] b,
    input logic [30:0] c
  );
    logic [1:0][30:0] reduced;
    reduced = carry_save(a, b, c);
    return modular_add(reduced[0], reduced[1]);
  endfunction

  function automatic logic [30:0] modular_sum6(input logic [5:0][30:0] operand);
    logic [1:0][30:0] first_low;
    logic [1:0][30:0] first_high;
    logic [1:0][30:0] second;
    logic [1:0][30:0] third;
    first_low = carry_save(operand[0], operand[1], operand[2]);
    first_high = carry_save(operand[3], operand[4], operand[5]);
    second = carry_save(first_low[0], first_low[1], first_high[0]);
    third = carry_save(second[0], second[1], first_high[1]);
    return modular_add(third[0], third[1]);
  endfunction

  function automatic logic [30:0] modular_sum8(input logic [7:0][30:0] operand);
    logic [1:0][30:0] first_low;
    logic [1:0][30:0] first_high;
    logic [1:0][30:0] second_low;
    logic [1:0][30:0] second_high;
    logic [1:0][30:0] third;
    logic [1:0][30:0] fourth;
    first_low = carry_save(operand[0], operand[1], operand[2]);
    first_high = carry_save(operand[3], operand[4], operand[5]);
    second_low = carry_save(first_low[0], first_low[1], first_high[0]);
    second_high = carry_save(first_high[1], operand[6], operand[7]);
    third = carry_save(second_low[0], second_low[1], second_high[0]);
    fourth = carry_save(third[0], third[1], second_high[1]);
    return modular_add(fourth[0], fourth[1]);
  endfunction

  // multiply by 2^k
  function automatic logic [30:0] rotate(input logic [30:0] a, input int k);
    return (a << k) | (a >> (31 - k));
  endfunction

  logic              gated_clk;
  logic              mix_busy;

  logic              input_valid;
  logic [15:0][30:0] mix_input;
  logic [3:0][1:0][30:0] partial_total;
  logic [3:0][1:0][30:0] block_total;
  logic [15:0][30:0] block_sum;
  logic [15:0][30:0] stage_q;
  logic              stage_valid_q;
  logic              stage_constant_q;
  logic              stage_last_q;

  logic [15:0][30:0] constant;
  logic [15:0][30:0] mixed;
  logic [15:0][30:0] out_q;
  logic              out_valid_q;
  logic              out_last_q;

  logic [7:0][30:0]  digest_sum;
  logic [7:0][30:0]  digest_q;
  logic              digest_valid_q;

  // mixing clock
  assign input_valid = state_valid | load_valid;
  assign mix_busy = input_valid | stage_valid_q | out_valid_q | digest_valid_q;

  mtb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (mix_busy | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // control
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage_valid_q <= 1'b0;
      stage_constant_q <= 1'b0;
      stage_last_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      digest_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= input_valid;
      stage_constant_q <= state_valid & ~last_round;
      stage_last_q <= state_valid & last_round;
      out_valid_q <= stage_valid_q;
      out_last_q <= stage_last_q;
      digest_valid_q <= out_last_q;
    end
  end

  // stage 1: x_k + s, with s kept in carry-save form
  assign mix_input = load_valid ? load_state : state;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      partial_total[w] = carry_save(mix_input[w], mix_input[4 + w], mix_input[8 + w]);
      block_total[w] = carry_save(partial_total[w][0], partial_total[w][1], mix_input[12 + w]);
      for (int k = 0; k < 4; k++) begin
        block_sum[4 * k + w] = modular_sum3(block_total[w][0], block_total[w][1], mix_input[4 * k + w]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_q <= block_sum;
  end

  // stage 2: M4 on each block and the round constant
  // Rows of M4 are written as sums of rotated words, with 7 = 8 - 1 and the complement as -1.
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      constant[w] = round_const[w] & {31{stage_constant_q}};
    end
    for (int k = 0; k < 4; k++) begin
      mixed[4 * k] = modular_sum8({
        constant[4 * k],
        stage_q[4 * k + 3],
        rotate(stage_q[4 * k + 3], 1),
        stage_q[4 * k + 2],
        ~stage_q[4 * k + 1],
        rotate(stage_q[4 * k + 1], 3),
        stage_q[4 * k],
        rotate(stage_q[4 * k], 2)
      });
      mixed[4 * k + 1] = modular_sum6({
        constant[4 * k + 1],
        stage_q[4 * k + 3],
        stage_q[4 * k + 2],
        rotate(stage_q[4 * k + 1], 1),
        rotate(stage_q[4 * k + 1], 2),
        rotate(stage_q[4 * k], 2)
      });
      mixed[4 * k + 2] = modular_sum8({
        constant[4 * k + 2],
        ~stage_q[4 * k + 3],
        rotate(stage_q[4 * k + 3], 3),
        stage_q[4 * k + 2],
        rotate(stage_q[4 * k + 2], 2),
        stage_q[4 * k + 1],
        rotate(stage_q[4 * k + 1], 1),
        stage_q[4 * k]
      });
      mixed[4 * k + 3] = modular_sum6({
        constant[4 * k + 3],
        rotate(stage_q[4 * k + 3], 1),
        rotate(stage_q[4 * k + 3], 2),
        rotate(stage_q[4 * k + 2], 2),
        stage_q[4 * k + 1],
        stage_q[4 * k]
      });
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid_q) begin
      out_q <= mixed;
    end
  end

  // stage 3: digest of the last round
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      digest_sum[j] = modular_sum3(out_q[j], out_q[j + 8], half_sum[j]);
    end
  end

  always_ff @(posedge gated_clk) begin
    digest_q <= digest_sum;
  end

  assign out_valid = out_valid_q;
  assign out_state = out_q;
  assign digest_valid = digest_valid_q;
  assign digest = digest_q;

endmodule
