// Logic that register SLOTS adds in front of the read-data and response registers of release 1.0. Its inputs
// are nets of the routed database: register outputs, which are inverted on the scan flops, the buffered
// AXI4-Lite inputs, and the next-state nets that the registers read today.
module slots_logic (
  input  logic [5:0]  alloc_pointer_n,
  input  logic [5:0]  release_pointer_n,
  input  logic        core_reset_n,
  input  logic        lite_reset_n,
  input  logic        arready_n,
  input  logic        awready_n,
  input  logic [11:2] araddr,
  input  logic        arvalid,
  input  logic [11:2] awaddr,
  input  logic        awvalid,
  input  logic        wvalid,
  input  logic [5:0]  rdata_next,
  input  logic        rresp_error_next,
  input  logic        bresp_error_next,
  output logic [5:0]  slots_rdata_next,
  output logic        slots_rresp_error_next,
  output logic        slots_bresp_error_next
);

  localparam logic [9:0] OFFSET_SLOTS = 10'h006;

  logic [5:0] slot_count;
  logic read_slots;
  logic write_slots;

  // occupied slots
  assign slot_count = ~alloc_pointer_n - ~release_pointer_n;

  // accepted read or write of SLOTS
  assign read_slots = ~arready_n & lite_reset_n & arvalid & (araddr == OFFSET_SLOTS);
  assign write_slots = ~awready_n & lite_reset_n & awvalid & wvalid & (awaddr == OFFSET_SLOTS);

  // Release 1.0 loads 0 with SLVERR at this offset, so the count is ORed into the read data and the error
  // flags are cleared.
  assign slots_rdata_next = rdata_next | (slot_count & {6{read_slots & core_reset_n}});
  assign slots_rresp_error_next = rresp_error_next & ~read_slots;
  assign slots_bresp_error_next = bresp_error_next & ~write_slots;

endmodule
