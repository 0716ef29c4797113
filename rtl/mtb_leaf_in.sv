module mtb_leaf_in (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             accept,
  input  logic [255:0]     s_leaf_tdata,
  input  logic             s_leaf_tvalid,
  input  logic             s_leaf_tlast,
  output logic             s_leaf_tready,
  output logic             leaf_valid,
  output logic [7:0][30:0] leaf_words,
  output logic             leaf_last,
  input  logic             leaf_take,
  output logic             noncanonical
);

  logic gated_clk;
  logic clock_enable;

  logic ready_q;
  logic head_valid_q;
  logic skid_valid_q;
  logic [255:0] head_data_q;
  logic head_last_q;
  logic [255:0] skid_data_q;
  logic skid_last_q;
  logic noncanonical_q;

  // handshakes
  logic push;
  logic pop;

  assign s_leaf_tready = ready_q & ~reset;
  assign push = s_leaf_tvalid & s_leaf_tready;
  assign pop = head_valid_q & leaf_take;

  // buffer occupancy
  logic head_valid_next;
  logic skid_valid_next;
  logic ready_next;
  logic head_from_port;
  logic head_from_skid;
  logic skid_from_port;

  assign head_from_port = push & (~head_valid_q | (pop & ~skid_valid_q));
  assign head_from_skid = pop & skid_valid_q;
  assign skid_from_port = push & head_valid_q & ~pop;
  assign head_valid_next = (head_valid_q & ~pop) | push | skid_valid_q;
  assign skid_valid_next = (skid_valid_q & ~pop) | skid_from_port;
  assign ready_next = accept & ~skid_valid_next;

  // non-canonical words: bit 31 set, or the low 31 bits equal to p
  logic [7:0] word_noncanonical;

  always_comb begin
    for (int word = 0; word < 8; word++)
      word_noncanonical[word] = s_leaf_tdata[32 * word + 31] | (&s_leaf_tdata[32 * word +: 31]);
  end

  // clock gate
  assign clock_enable = push | pop | noncanonical_q | (ready_q ^ ready_next) | reset;

  mtb_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // control registers
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      noncanonical_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      noncanonical_q <= push & (|word_noncanonical);
    end
  end

  // data registers
  always_ff @(posedge gated_clk) begin
    if (head_from_skid) begin
      head_data_q <= skid_data_q;
      head_last_q <= skid_last_q;
    end else if (head_from_port) begin
      head_data_q <= s_leaf_tdata;
      head_last_q <= s_leaf_tlast;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (skid_from_port) begin
      skid_data_q <= s_leaf_tdata;
      skid_last_q <= s_leaf_tlast;
    end
  end

  // reduction modulo p
  // a 32-bit word is at most 2p + 1, and 2^31 = 1 modulo p, so adding bit 31 to the low bits and folding p and p + 1 is enough
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      logic [31:0] folded;
      folded = {1'b0, head_data_q[32 * word +: 31]} + {31'd0, head_data_q[32 * word + 31]};
      if (folded[31])
        leaf_words[word] = 31'd1;
      else if (&folded[30:0])
        leaf_words[word] = 31'd0;
      else
        leaf_words[word] = folded[30:0];
    end
  end

  assign leaf_valid = head_valid_q;
  assign leaf_last = head_last_q;
  assign noncanonical = noncanonical_q;

endmodule
