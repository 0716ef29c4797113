module mtb_power_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [1:0]  start_thread,
  input  logic [30:0] start_x0,
  input  logic [30:0] start_x1,
  input  logic [1:0]  read_thread,
  output logic [30:0] result_y0,
  output logic [30:0] result_y1,
  output logic [3:0]  thread_busy
);

  // operand sources and written registers of a chain step, one-hot
  localparam int SOURCE_ACCUMULATOR = 0;
  localparam int SOURCE_X0 = 1;
  localparam int SOURCE_X1 = 2;
  localparam int SOURCE_POWER_LOW = 3;
  localparam int SOURCE_POWER_CC = 4;

  localparam int WRITE_ACCUMULATOR = 0;
  localparam int WRITE_X0 = 1;
  localparam int WRITE_X1 = 2;
  localparam int WRITE_POWER_LOW = 3;
  localparam int WRITE_POWER_CC = 4;
  localparam int WRITE_RESULTS = 5;

  localparam logic [2:0] A_ACCUMULATOR = 3'(1 << SOURCE_ACCUMULATOR);
  localparam logic [2:0] A_X0 = 3'(1 << SOURCE_X0);
  localparam logic [2:0] A_X1 = 3'(1 << SOURCE_X1);

  localparam logic [4:0] B_ACCUMULATOR = 5'(1 << SOURCE_ACCUMULATOR);
  localparam logic [4:0] B_X0 = 5'(1 << SOURCE_X0);
  localparam logic [4:0] B_X1 = 5'(1 << SOURCE_X1);
  localparam logic [4:0] B_POWER_LOW = 5'(1 << SOURCE_POWER_LOW);
  localparam logic [4:0] B_POWER_CC = 5'(1 << SOURCE_POWER_CC);

  localparam logic [5:0] W_ACCUMULATOR = 6'(1 << WRITE_ACCUMULATOR);
  localparam logic [5:0] W_X0 = 6'(1 << WRITE_X0);
  localparam logic [5:0] W_X1 = 6'(1 << WRITE_X1);
  localparam logic [5:0] W_POWER_LOW = 6'(1 << WRITE_POWER_LOW);
  localparam logic [5:0] W_POWER_CC = 6'(1 << WRITE_POWER_CC);
  localparam logic [5:0] W_RESULTS = 6'(1 << WRITE_RESULTS);

  localparam logic [5:0] CHAIN_STEPS = 6'd40;

  typedef struct packed {
    logic [2:0] source_a;
    logic [4:0] source_b;
    logic [5:0] write;
  } step_control_t;

  // chain table, x1^5 in steps 0 to 2 and x0^e in steps 3 to 39
  // x0_q holds x0 and then x0^5, x1_q holds x1 and then x1^5, power_low_q holds x0^2 and then
  // x0^12, and power_cc_q holds x0^0xcc
  function automatic step_control_t step_control(input logic [5:0] step);
    case (step)
      6'd0: return {A_X1, B_X1, W_ACCUMULATOR};
      6'd2: return {A_ACCUMULATOR, B_X1, W_X1};
      6'd3: return {A_X0, B_X0, W_POWER_LOW};
      6'd4: return {A_X0, B_POWER_LOW, W_ACCUMULATOR};
      6'd5: return {A_ACCUMULATOR, B_POWER_LOW, W_X0};
      6'd7: return {A_ACCUMULATOR, B_ACCUMULATOR, W_ACCUMULATOR | W_POWER_LOW};
      6'd12: return {A_ACCUMULATOR, B_POWER_LOW, W_ACCUMULATOR | W_POWER_CC};
      6'd21: return {A_ACCUMULATOR, B_POWER_CC, W_ACCUMULATOR};
      6'd30: return {A_ACCUMULATOR, B_POWER_CC, W_ACCUMULATOR};
      6'd35: return {A_ACCUMULATOR, B_POWER_LOW, W_ACCUMULATOR};
      6'd39: return {A_ACCUMULATOR, B_X0, W_RESULTS};
      default: return {A_ACCUMULATOR, B_ACCUMULATOR, W_ACCUMULATOR};
    endcase
  endfunction

  // unit clock
  logic gated_clk;
  logic clock_enable;

  assign clock_enable = reset | start | (|thread_busy);

  mtb_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // issue rotation
  logic [1:0] phase_q;
  logic [1:0] next_thread;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign next_thread = phase_q + 2'd1;

  // thread control
  logic [3:0]      busy_q;
  logic [3:0][5:0] step_q;
  logic            issue_valid_q;
  logic [3:0]      chain_done;

  assign thread_busy = busy_q;

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset) begin
        busy_q[k] <= 1'b0;
        step_q[k] <= '0;
      end else if (start && start_thread == 2'(k)) begin
        busy_q[k] <= 1'b1;
        step_q[k] <= '0;
      end else begin
        if (chain_done[k]) begin
          busy_q[k] <= 1'b0;
        end
        if (issue_valid_q && phase_q == 2'(k)) begin
          step_q[k] <= step_q[k] + 6'd1;
        end
      end
    end
  end

  // next issue, decoded one cycle ahead
  // the operand selects of the thread whose turn comes next are registered, so the operand
  // path is only an and-or of thread registers; a start for that thread issues step 0 at once
  logic          next_start;
  logic [5:0]    next_step;
  logic          next_issue;
  step_control_t next_control;

  assign next_start = start && start_thread == next_thread;
  assign next_step = next_start ? 6'd0 : step_q[next_thread];
  assign next_issue = next_start || (busy_q[next_thread] && step_q[next_thread] != CHAIN_STEPS);
  assign next_control = step_control(next_step);

  logic [3:0][2:0] select_a_q;
  logic [3:0][4:0] select_b_q;
  logic [5:0]      issue_write_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= next_issue;
    end
    for (int k = 0; k < 4; k++) begin
      select_a_q[k] <= (next_issue && next_thread == 2'(k)) ? next_control.source_a : '0;
      select_b_q[k] <= (next_issue && next_thread == 2'(k)) ? next_control.source_b : '0;
    end
    issue_write_q <= next_control.write;
  end

  // thread registers
  logic [3:0][30:0] accumulator_q;
  logic [3:0][30:0] x0_q;
  logic [3:0][30:0] x1_q;
  logic [3:0][30:0] power_low_q;
  logic [3:0][30:0] power_cc_q;
  logic [3:0][30:0] result_y0_q;
  logic [3:0][30:0] result_y1_q;

  // operand selection
  logic [30:0] operand_a;
  logic [30:0] operand_b;

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    for (int k = 0; k < 4; k++) begin
      operand_a = operand_a
                | ({31{select_a_q[k][SOURCE_ACCUMULATOR]}} & accumulator_q[k])
                | ({31{select_a_q[k][SOURCE_X0]}} & x0_q[k])
                | ({31{select_a_q[k][SOURCE_X1]}} & x1_q[k]);
      operand_b = operand_b
                | ({31{select_b_q[k][SOURCE_ACCUMULATOR]}} & accumulator_q[k])
                | ({31{select_b_q[k][SOURCE_X0]}} & x0_q[k])
                | ({31{select_b_q[k][SOURCE_X1]}} & x1_q[k])
                | ({31{select_b_q[k][SOURCE_POWER_LOW]}} & power_low_q[k])
                | ({31{select_b_q[k][SOURCE_POWER_CC]}} & power_cc_q[k]);
    end
  end

  // multiplier
  logic [30:0] product;

  mtb_mod_mul u_mod_mul (
    .clk(gated_clk),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .product(product)
  );

  // write control, aligned with the product
  logic            operand_valid_q;
  logic [1:0]      operand_thread_q;
  logic [5:0]      operand_write_q;
  logic            tree_valid_q;
  logic [1:0]      tree_thread_q;
  logic [5:0]      tree_write_q;
  logic [3:0][5:0] write_enable_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      operand_valid_q <= 1'b0;
      tree_valid_q <= 1'b0;
      write_enable_q <= '0;
    end else begin
      operand_valid_q <= issue_valid_q;
      tree_valid_q <= operand_valid_q;
      for (int k = 0; k < 4; k++) begin
        write_enable_q[k] <= (tree_valid_q && tree_thread_q == 2'(k)) ? tree_write_q : '0;
      end
    end
    operand_thread_q <= phase_q;
    operand_write_q <= issue_write_q;
    tree_thread_q <= operand_thread_q;
    tree_write_q <= operand_write_q;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      chain_done[k] = write_enable_q[k][WRITE_RESULTS];
    end
  end

  // thread register writes
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (write_enable_q[k][WRITE_ACCUMULATOR]) begin
        accumulator_q[k] <= product;
      end
      if (start && start_thread == 2'(k)) begin
        x0_q[k] <= start_x0;
      end else if (write_enable_q[k][WRITE_X0]) begin
        x0_q[k] <= product;
      end
      if (start && start_thread == 2'(k)) begin
        x1_q[k] <= start_x1;
      end else if (write_enable_q[k][WRITE_X1]) begin
        x1_q[k] <= product;
      end
      if (write_enable_q[k][WRITE_POWER_LOW]) begin
        power_low_q[k] <= product;
      end
      if (write_enable_q[k][WRITE_POWER_CC]) begin
        power_cc_q[k] <= product;
      end
      if (write_enable_q[k][WRITE_RESULTS]) begin
        result_y0_q[k] <= product;
        result_y1_q[k] <= x1_q[k];
      end
    end
  end

  // result read
  assign result_y0 = result_y0_q[read_thread];
  assign result_y1 = result_y1_q[read_thread];

endmodule
