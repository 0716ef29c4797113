// Logic that PEAK adds on release 2.3's routed database, mapped onto its spare cells. Its inputs are nets that
// scripts/eco2_trace.py finds there: the slot count, the read acceptance, the part of the SLOTS offset decode
// that synthesis formed, the address bits that it merged elsewhere, the registered core reset and the
// next-state nets of the read-data register. The six PEAK registers are spare scan flops, read at QN.
module peak_logic (
  input  logic [5:0] slot_count,
  input  logic       core_reset_n,
  input  logic       read_fire,
  input  logic       offset_high,
  input  logic [3:2] araddr,
  input  logic [5:0] peak_n,
  input  logic [5:0] rdata_next,
  output logic [5:0] peak_next,
  output logic [5:0] peak_rdata_next
);

  logic [5:0] peak;
  logic read_slots;

  // greatest count, 0 in core reset
  assign peak = ~peak_n;
  assign peak_next = (slot_count > peak ? slot_count : peak) & {6{core_reset_n}};

  // offset 0x018: offset_high holds address bits 11:4, and bits 13:8 of the old read value are 0 there
  assign read_slots = read_fire & offset_high & araddr[3] & ~araddr[2];
  assign peak_rdata_next = rdata_next | (peak_next & {6{read_slots}});

endmodule
