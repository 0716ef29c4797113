module mtb_quad_lane (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              start,
  input  logic [15:0][30:0] x,
  input  logic [30:0]       y0,
  input  logic [30:0]       y1,
  input  logic [30:0]       alpha,
  input  logic [30:0]       beta,
  output logic              state_valid,
  output logic [15:0][30:0] state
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

  function automatic logic [30:0] modular_sum3(
    input logic [30:0] a,
    input logic [30:0] b,
    input logic [30:0] c
  );
    logic [1:0][30:0] reduced;
    reduced = carry_save(a, b, c);
    return modular_add(reduced[0], reduced[1]);
  endfunction

  function automatic logic [30:0] times_two(input logic [30:0] a);
    return {a[29:0], a[30]};
  endfunction

  logic              gated_clk;
  logic              lane_busy;

  logic [5:0]        start_pipe;
  logic [15:2]       select_word;
  logic [15:2]       write_word;
  logic              state_valid_q;

  logic [15:2][30:0] x_q;
  logic [30:0]       y0_q;
  logic [30:0]       y1_q;
  logic [30:0]       x_selected;
  logic [30:0]       x_previous_q;
  logic [2:0][30:0]  x_delay_q;

  logic [30:0]       y0_multiple_q;
  logic [30:0]       alpha_multiple_q;
  logic              beta_load;
  logic [30:0]       beta_square_q;
  logic [30:0]       beta_step_q;

  logic [30:0]       linear_term;
  logic [30:0]       square;
  logic [30:0]       alpha_product;
  logic [30:0]       quadratic_term;
  logic [30:0]       lane_product;

  logic [15:0][30:0] state_q;

  // lane clock
  assign lane_busy = start | (|start_pipe) | (|write_word) | state_valid_q;

  mtb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_busy | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // word sequencing
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      start_pipe <= '0;
      select_word <= '0;
      write_word <= '0;
      state_valid_q <= 1'b0;
    end else begin
      start_pipe <= {start_pipe[4:0], start};
      if (start) begin
        select_word <= 14'd1;
      end else begin
        select_word <= {select_word[14:2], 1'b0};
      end
      write_word <= {write_word[14:2], start_pipe[5]};
      state_valid_q <= write_word[15];
    end
  end

  // state capture
  always_ff @(posedge gated_clk) begin
    if (start) begin
      x_q <= x[15:2];
      y0_q <= y0;
      y1_q <= y1;
    end
  end

  // word select
  always_comb begin
    x_selected = '0;
    for (int i = 2; i < 16; i++) begin
      x_selected = x_selected | (x_q[i] & {31{select_word[i]}});
    end
  end

  // x_1 is replaced by 0 in the first word
  always_ff @(posedge gated_clk) begin
    if (start) begin
      x_previous_q <= '0;
    end else begin
      x_previous_q <= x_selected;
    end
    x_delay_q <= {x_delay_q[1:0], x_selected};
  end

  // running multiples of y0 and alpha
  always_ff @(posedge gated_clk) begin
    if (start) begin
      y0_multiple_q <= y0;
      alpha_multiple_q <= alpha;
    end else begin
      y0_multiple_q <= modular_add(y0_multiple_q, y0_q);
      alpha_multiple_q <= modular_add(alpha_multiple_q, alpha);
    end
  end

  // running squares of beta
  // They load three cycles after start, when the first products arrive, so they run on past
  // a following start without being reloaded early.
  assign beta_load = start_pipe[2];

  always_ff @(posedge gated_clk) begin
    if (beta_load) begin
      beta_square_q <= beta;
    end else begin
      beta_square_q <= modular_add(beta_square_q, beta_step_q);
    end
    beta_step_q <= modular_add(beta_load ? beta : beta_step_q, times_two(beta));
  end

  // coupling term
  assign linear_term = modular_sum3(y0_multiple_q, y1_q, x_previous_q);

  mtb_mod_mul u_square (
    .clk       (gated_clk),
    .operand_a (linear_term),
    .operand_b (linear_term),
    .product   (square)
  );

  mtb_mod_mul u_alpha_product (
    .clk       (gated_clk),
    .operand_a (alpha_multiple_q),
    .operand_b (linear_term),
    .product   (alpha_product)
  );

  // quadratic term and output product
  assign quadratic_term = modular_sum3(square, alpha_product, beta_square_q);

  mtb_mod_mul u_lane_product (
    .clk       (gated_clk),
    .operand_a (quadratic_term),
    .operand_b (x_delay_q[2]),
    .product   (lane_product)
  );

  // state register
  always_ff @(posedge gated_clk) begin
    if (write_word[2]) begin
      state_q[0] <= y0_q;
      state_q[1] <= y1_q;
    end
    for (int i = 2; i < 16; i++) begin
      if (write_word[i]) begin
        state_q[i] <= lane_product;
      end
    end
  end

  assign state = state_q;
  assign state_valid = state_valid_q;

endmodule
