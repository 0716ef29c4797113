module mod_mul_tb;

  localparam longint MODULUS = 64'h7fffffff;
  localparam int LATENCY = 3;
  localparam int RANDOM_PAIRS = 20000;

  logic clk;
  logic [30:0] operand_a = '0;
  logic [30:0] operand_b = '0;
  logic [30:0] product;

  mtb_mod_mul u_mod_mul (
    .clk(clk),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .product(product)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // reference and scoreboard
  logic [30:0] expected_history [LATENCY];
  logic [30:0] a_history [LATENCY];
  logic [30:0] b_history [LATENCY];
  logic        valid_history [LATENCY];
  int passed = 0;
  int failed = 0;

  function automatic logic [30:0] reference_product(input logic [30:0] a, input logic [30:0] b);
    longint full;
    full = longint'({33'd0, a}) * longint'({33'd0, b});
    return 31'(full % MODULUS);
  endfunction

  function automatic logic [30:0] random_canonical();
    logic [30:0] value;
    value = 31'($urandom);
    while (value == 31'h7fffffff) begin
      value = 31'($urandom);
    end
    return value;
  endfunction

  // the product of the pair presented three negative edges earlier is checked on each negative edge
  task automatic apply(input logic [30:0] a, input logic [30:0] b);
    @(negedge clk);
    if (valid_history[LATENCY-1]) begin
      if (product === expected_history[LATENCY-1]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL %h * %h: product %h, expected %h", a_history[LATENCY-1], b_history[LATENCY-1],
                   product, expected_history[LATENCY-1]);
        end
      end
    end
    for (int i = LATENCY - 1; i > 0; i--) begin
      expected_history[i] = expected_history[i-1];
      a_history[i] = a_history[i-1];
      b_history[i] = b_history[i-1];
      valid_history[i] = valid_history[i-1];
    end
    operand_a = a;
    operand_b = b;
    expected_history[0] = reference_product(a, b);
    a_history[0] = a;
    b_history[0] = b;
    valid_history[0] = 1'b1;
  endtask

  // edge values
  logic [30:0] edge_values [16];

  initial begin
    edge_values[0] = 31'd0;
    edge_values[1] = 31'd1;
    edge_values[2] = 31'd2;
    edge_values[3] = 31'd3;
    edge_values[4] = 31'h7ffffffe;
    edge_values[5] = 31'h7ffffffd;
    edge_values[6] = 31'h40000000;
    edge_values[7] = 31'h3fffffff;
    edge_values[8] = 31'h40000001;
    edge_values[9] = 31'h55555555;
    edge_values[10] = 31'h2aaaaaaa;
    edge_values[11] = 31'h0000ffff;
    edge_values[12] = 31'h7fff0000;
    edge_values[13] = 31'h7ffffff0;
    edge_values[14] = 31'h00010000;
    edge_values[15] = 31'h66666666;

    for (int i = 0; i < LATENCY; i++) begin
      valid_history[i] = 1'b0;
    end

    // every pair of edge values
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        apply(edge_values[i], edge_values[j]);
      end
    end

    // an edge value against random operands
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 64; j++) begin
        apply(edge_values[i], random_canonical());
        apply(random_canonical(), edge_values[i]);
      end
    end

    // pairs whose product is one or minus one
    for (int i = 0; i < 200; i++) begin
      logic [30:0] value;
      logic [30:0] inverse;
      longint power;
      longint base;
      longint exponent;
      value = random_canonical();
      if (value == 31'd0) begin
        value = 31'd7;
      end
      power = 1;
      base = longint'({33'd0, value});
      exponent = MODULUS - 2;
      while (exponent != 0) begin
        if (exponent[0]) begin
          power = (power * base) % MODULUS;
        end
        base = (base * base) % MODULUS;
        exponent = exponent >> 1;
      end
      inverse = 31'(power);
      apply(value, inverse);
      apply(31'h7fffffff - value, inverse);
    end

    // a zero operand against every pattern of negative booth digits
    for (int pattern = 0; pattern < (1 << 15); pattern++) begin
      logic [30:0] negative_digits;
      for (int i = 0; i < 15; i++) begin
        negative_digits[2*i] = 1'b0;
        negative_digits[2*i+1] = pattern[i];
      end
      negative_digits[30] = 1'b0;
      apply(31'd0, negative_digits);
    end

    // random canonical pairs
    for (int i = 0; i < RANDOM_PAIRS; i++) begin
      apply(random_canonical(), random_canonical());
    end

    // sparse and dense operands
    for (int i = 0; i < 2000; i++) begin
      logic [30:0] sparse;
      logic [30:0] dense;
      sparse = 31'($urandom) & 31'($urandom) & 31'($urandom);
      dense = (31'($urandom) | 31'($urandom) | 31'($urandom)) & 31'h7ffffffe;
      apply(sparse, dense);
      apply(dense, dense);
    end

    // drain the pipeline
    for (int i = 0; i < LATENCY; i++) begin
      apply(31'd0, 31'd0);
    end

    $display("mod_mul_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("mod_mul_tb: %0d products wrong", failed);
    end
    $finish;
  end

endmodule
