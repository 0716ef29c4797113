module mtb_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axil_aresetn,
  input  logic clk_lite_phase,
  input  logic test_mode,
  output logic clk_lite,
  output logic core_reset,
  output logic lite_reset
);

  logic lite_divider_q;
  logic core_reset_q;
  logic lite_reset_q;

  // divider: clk_lite_phase comes from the top's own divider, so every slice and the bus master share one phase;
  // the register has no reset so clk_lite keeps running through both resets
  always_ff @(posedge clk)
    lite_divider_q <= clk_lite_phase;

  // test clock select
  mtb_clock_mux u_lite_clock_mux (
    .clk_a(lite_divider_q),
    .clk_b(clk),
    .select(test_mode),
    .clk_out(clk_lite)
  );

  // reset registers
  always_ff @(posedge clk)
    core_reset_q <= ~rst_n;

  always_ff @(posedge clk_lite)
    lite_reset_q <= ~s_axil_aresetn;

  assign core_reset = core_reset_q;
  assign lite_reset = lite_reset_q;

endmodule
