module mtb_node_out (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             node_valid,
  input  logic [7:0][30:0] node_words,
  input  logic [15:0]      node_user,
  input  logic             node_last,
  output logic             node_ready,
  output logic [255:0]     m_node_tdata,
  output logic [15:0]      m_node_tuser,
  output logic             m_node_tvalid,
  output logic             m_node_tlast,
  input  logic             m_node_tready,
  output logic             node_sent
);

  logic gated_clk;
  logic clock_enable;

  logic ready_q;
  logic head_valid_q;
  logic skid_valid_q;
  logic [7:0][30:0] head_words_q;
  logic [15:0] head_user_q;
  logic head_last_q;
  logic [7:0][30:0] skid_words_q;
  logic [15:0] skid_user_q;
  logic skid_last_q;
  logic sent_q;

  // handshakes
  logic push;
  logic pop;

  assign node_ready = ready_q;
  assign m_node_tvalid = head_valid_q & ~reset;
  assign push = node_valid & ready_q;
  assign pop = m_node_tvalid & m_node_tready;

  // buffer occupancy
  logic head_valid_next;
  logic skid_valid_next;
  logic ready_next;
  logic head_from_core;
  logic head_from_skid;
  logic skid_from_core;

  assign head_from_core = push & (~head_valid_q | (pop & ~skid_valid_q));
  assign head_from_skid = pop & skid_valid_q;
  assign skid_from_core = push & head_valid_q & ~pop;
  assign head_valid_next = (head_valid_q & ~pop) | push | skid_valid_q;
  assign skid_valid_next = (skid_valid_q & ~pop) | skid_from_core;
  assign ready_next = ~skid_valid_next;

  // clock gate
  assign clock_enable = push | pop | sent_q | (ready_q ^ ready_next) | reset;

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
      sent_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      sent_q <= pop;
    end
  end

  // data registers
  always_ff @(posedge gated_clk) begin
    if (head_from_skid) begin
      head_words_q <= skid_words_q;
      head_user_q <= skid_user_q;
    end else if (head_from_core) begin
      head_words_q <= node_words;
      head_user_q <= node_user;
    end
  end

  // tlast is a control output, so it is cleared by reset like valid
  always_ff @(posedge gated_clk) begin
    if (reset)
      head_last_q <= 1'b0;
    else if (head_from_skid)
      head_last_q <= skid_last_q;
    else if (head_from_core)
      head_last_q <= node_last;
  end

  always_ff @(posedge gated_clk) begin
    if (skid_from_core) begin
      skid_words_q <= node_words;
      skid_user_q <= node_user;
      skid_last_q <= node_last;
    end
  end

  // digest words zero-extended to 32-bit lanes
  always_comb begin
    for (int word = 0; word < 8; word++)
      m_node_tdata[32 * word +: 32] = {1'b0, head_words_q[word]};
  end

  assign m_node_tuser = head_user_q;
  assign m_node_tlast = head_last_q;
  assign node_sent = sent_q;

endmodule
