module mtb_sram_64x256 (
  input  logic clk,
  input  logic test_mode,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_enable;

  // scan shift must never write the macro
  assign macro_enable = ce & ~test_mode;

  always_ff @(posedge clk) begin
    assert (!(test_mode && macro_enable));
  end

  fakeram7_64x256 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(macro_enable)
  );

endmodule
