module mtb_sram_256x128 (
  input  logic clk,
  input  logic test_mode,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_enable;

  // scan shift must never write the macro
  assign macro_enable = ce & ~test_mode;

  always_ff @(posedge clk) begin
    assert (!(test_mode && macro_enable));
  end

  fakeram_256x128 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(macro_enable)
  );

endmodule
