module mtb_mod_mul (
  input  logic        clk,
  input  logic [30:0] operand_a,
  input  logic [30:0] operand_b,
  output logic [30:0] product
);

  // every row is a residue mod 2^31-1, so a weight of 2^k is a left rotation by k, a negative
  // row is the bit complement and a carry out of bit 30 re-enters at bit 0; the all-ones word
  // is a second code for zero until the product register

  function automatic logic [30:0] rotate_left(input logic [30:0] value, input int unsigned amount);
    return (value << amount) | (value >> (31 - amount));
  endfunction

  // carry-save adder, carry row in the upper half
  function automatic logic [61:0] compress(input logic [30:0] x, input logic [30:0] y, input logic [30:0] z);
    logic [30:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {rotate_left(majority, 1), x ^ y ^ z};
  endfunction

  // operand registers
  logic [30:0] operand_a_q;
  logic [30:0] operand_b_q;

  always_ff @(posedge clk) begin
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
  end

  // radix-4 booth digits of b
  logic [32:0] booth_bits;
  logic [15:0] select_plus_one;
  logic [15:0] select_minus_one;
  logic [15:0] select_plus_two;
  logic [15:0] select_minus_two;

  assign booth_bits = {1'b0, operand_b_q, 1'b0};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      select_plus_one[i] = ~booth_bits[2*i+2] & (booth_bits[2*i+1] ^ booth_bits[2*i]);
      select_minus_one[i] = booth_bits[2*i+2] & (booth_bits[2*i+1] ^ booth_bits[2*i]);
      select_plus_two[i] = ~booth_bits[2*i+2] & booth_bits[2*i+1] & booth_bits[2*i];
      select_minus_two[i] = booth_bits[2*i+2] & ~booth_bits[2*i+1] & ~booth_bits[2*i];
    end
  end

  // partial product rows, row i weighted by 4^i
  logic [30:0] operand_a_double;
  logic [15:0][30:0] digit_multiples;
  logic [15:0][30:0] partial_rows;

  assign operand_a_double = rotate_left(operand_a_q, 1);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      digit_multiples[i] = ({31{select_plus_one[i]}} & operand_a_q)
                         | ({31{select_minus_one[i]}} & ~operand_a_q)
                         | ({31{select_plus_two[i]}} & operand_a_double)
                         | ({31{select_minus_two[i]}} & ~operand_a_double);
      partial_rows[i] = rotate_left(digit_multiples[i], 2 * i);
    end
  end

  // compression, 16 to 4 rows
  logic [10:0][30:0] level1_rows;
  logic [7:0][30:0] level2_rows;
  logic [5:0][30:0] level3_rows;
  logic [3:0][30:0] level4_rows;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      {level1_rows[2*i+1], level1_rows[2*i]} = compress(partial_rows[3*i], partial_rows[3*i+1], partial_rows[3*i+2]);
    end
    level1_rows[10] = partial_rows[15];

    for (int i = 0; i < 3; i++) begin
      {level2_rows[2*i+1], level2_rows[2*i]} = compress(level1_rows[3*i], level1_rows[3*i+1], level1_rows[3*i+2]);
    end
    level2_rows[6] = level1_rows[9];
    level2_rows[7] = level1_rows[10];

    for (int i = 0; i < 2; i++) begin
      {level3_rows[2*i+1], level3_rows[2*i]} = compress(level2_rows[3*i], level2_rows[3*i+1], level2_rows[3*i+2]);
    end
    level3_rows[4] = level2_rows[6];
    level3_rows[5] = level2_rows[7];

    for (int i = 0; i < 2; i++) begin
      {level4_rows[2*i+1], level4_rows[2*i]} = compress(level3_rows[3*i], level3_rows[3*i+1], level3_rows[3*i+2]);
    end
  end

  logic [3:0][30:0] tree_rows_q;

  always_ff @(posedge clk) begin
    tree_rows_q <= level4_rows;
  end

  // compression, 4 to 2 rows
  logic [30:0] level5_sum_row;
  logic [30:0] level5_carry_row;
  logic [30:0] final_sum_row;
  logic [30:0] final_carry_row;

  assign {level5_carry_row, level5_sum_row} = compress(tree_rows_q[0], tree_rows_q[1], tree_rows_q[2]);
  assign {final_carry_row, final_sum_row} = compress(level5_sum_row, level5_carry_row, tree_rows_q[3]);

  // end-around carry adder
  // the carry into bit 0 is generate or propagate of the whole word, so a sum of p or more
  // comes out as sum - p. Two all-ones rows would still give p, but only a zero operand can
  // sum to 2p, and its rows are uniform words that never end the tree as two all-ones rows.
  logic [30:0] group_generate [6];
  logic [30:0] group_propagate [6];
  logic        carry_in;
  logic [30:0] carries;
  logic [30:0] modular_sum;

  assign group_generate[0] = final_sum_row & final_carry_row;
  assign group_propagate[0] = final_sum_row ^ final_carry_row;

  for (genvar level = 0; level < 5; level++) begin : g_prefix
    for (genvar i = 0; i < 31; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_combine
        assign group_generate[level+1][i] = group_generate[level][i]
                                          | (group_propagate[level][i] & group_generate[level][i-(1<<level)]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-(1<<level)];
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  assign carry_in = group_generate[5][30] | group_propagate[5][30];

  always_comb begin
    carries[0] = carry_in;
    for (int i = 1; i < 31; i++) begin
      carries[i] = group_generate[5][i-1] | (group_propagate[5][i-1] & carry_in);
    end
  end

  assign modular_sum = group_propagate[0] ^ carries;

  always_ff @(posedge clk) begin
    product <= modular_sum;
  end

endmodule
