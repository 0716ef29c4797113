module load_duty_gate (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint open_cycles = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1)
      open_cycles++;
  end

  final
    $display("load duty: gate %m cycles %0d open %0d", cycles, open_cycles);

endmodule

module load_duty_power_unit (
  input logic            clk,
  input logic            clock_enable,
  input logic            start,
  input logic [1:0]      start_thread,
  input logic [3:0][5:0] write_enable_q
);

  localparam int GROUPS = 6;
  string names [GROUPS] = '{"accumulator", "x0", "x1", "power_low", "power_cc", "result"};

  longint cycles = 0;
  longint open_cycles = 0;
  longint loads [4][GROUPS];
  logic   thread_start;

  initial
    foreach (loads[k, g])
      loads[k][g] = 0;

  // x0 and x1 also load at the start of their thread
  always @(posedge clk) begin
    cycles++;
    if (clock_enable === 1'b1)
      open_cycles++;
    for (int k = 0; k < 4; k++) begin
      thread_start = start === 1'b1 && start_thread === 2'(k);
      for (int g = 0; g < GROUPS; g++)
        if (write_enable_q[k][g] === 1'b1 || (thread_start && (g == 1 || g == 2)))
          loads[k][g]++;
    end
  end

  final
    foreach (loads[k, g])
      $display("load duty: group %m %s[%0d] cycles %0d open %0d loads %0d", names[g], k, cycles, open_cycles,
               loads[k][g]);

endmodule

module load_duty_quad_lane (
  input logic        clk,
  input logic        enable,
  input logic        start,
  input logic [15:2] write_word
);

  longint cycles = 0;
  longint open_cycles = 0;
  longint state_loads [16];
  longint capture_loads = 0;

  initial
    foreach (state_loads[w])
      state_loads[w] = 0;

  // words 0 and 1 are written with word 2
  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1)
      open_cycles++;
    if (start === 1'b1)
      capture_loads++;
    for (int w = 0; w < 16; w++)
      if (write_word[w < 2 ? 2 : w] === 1'b1)
        state_loads[w]++;
  end

  final begin
    foreach (state_loads[w])
      $display("load duty: group %m state[%0d] cycles %0d open %0d loads %0d", w, cycles, open_cycles,
               state_loads[w]);
    $display("load duty: group %m capture cycles %0d open %0d loads %0d", cycles, open_cycles, capture_loads);
  end

endmodule

module load_duty_const_store (
  input logic       clk,
  input logic       enable,
  input logic       window_capture_q,
  input logic [3:0] capture_word_q,
  input logic       window_read_q,
  input logic       window_end
);

  longint cycles = 0;
  longint open_cycles = 0;
  longint staging_loads [16];
  longint first_loads = 0;

  initial
    foreach (staging_loads[w])
      staging_loads[w] = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1)
      open_cycles++;
    if (window_capture_q === 1'b1)
      staging_loads[capture_word_q]++;
    if (window_read_q === 1'b1 && window_end === 1'b1)
      first_loads++;
  end

  final begin
    for (int w = 2; w < 16; w++)
      $display("load duty: group %m staging[%0d] cycles %0d open %0d loads %0d", w, cycles, open_cycles,
               staging_loads[w]);
    $display("load duty: group %m first_words cycles %0d open %0d loads %0d", cycles, open_cycles, first_loads);
  end

endmodule

module load_duty_sram (
  input logic clk,
  input logic macro_enable
);

  longint cycles = 0;
  longint enabled = 0;

  always @(posedge clk) begin
    cycles++;
    if (macro_enable === 1'b1)
      enabled++;
  end

  final
    $display("load duty: sram %m cycles %0d ce %0d", cycles, enabled);

endmodule

bind mtb_clock_gate load_duty_gate u_load_duty (
  .clk(clk),
  .enable(enable)
);

bind mtb_power_unit load_duty_power_unit u_load_duty (
  .clk(clk),
  .clock_enable(clock_enable),
  .start(start),
  .start_thread(start_thread),
  .write_enable_q(write_enable_q)
);

bind mtb_quad_lane load_duty_quad_lane u_load_duty (
  .clk(clk),
  .enable(lane_busy | reset),
  .start(start),
  .write_word(write_word)
);

bind mtb_const_store load_duty_const_store u_load_duty (
  .clk(clk),
  .enable(window_capture_q | window_read_q | reset),
  .window_capture_q(window_capture_q),
  .capture_word_q(capture_word_q),
  .window_read_q(window_read_q),
  .window_end(window_end)
);

bind mtb_sram_256x128 load_duty_sram u_load_duty (
  .clk(clk),
  .macro_enable(macro_enable)
);

bind mtb_sram_64x256 load_duty_sram u_load_duty (
  .clk(clk),
  .macro_enable(macro_enable)
);

bind mtb_sram_256x32 load_duty_sram u_load_duty (
  .clk(clk),
  .macro_enable(macro_enable)
);
