module mtb_loader (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [7:0][30:0]  leaf_words,
  input  logic              stage_leaf,
  input  logic              fill_leaf,
  input  logic              fill_node_low,
  input  logic              fill_node_high,
  input  logic              node_pair,
  input  logic [1:0][255:0] buffer_rdata,
  input  logic              commit,

  output logic              load_valid,
  output logic [15:0][30:0] load_state,
  output logic [7:0][30:0]  half_sum
);

  // a + b < 2p, so after a carry out of bit 31 the incremented low part stays below p, and
  // only a sum without carry can equal p
  function automatic logic [30:0] fold(
    input logic [30:0] low,
    input logic        carry
  );
    logic [30:0] incremented;
    incremented = low + 31'd1;
    if (carry) begin
      return incremented;
    end else if (&low) begin
      return '0;
    end else begin
      return low;
    end
  endfunction

  logic              gated_clk;
  logic              loader_busy;
  logic              fold_q;
  logic [7:0]        carry_q;
  logic [7:0][31:0]  pair_sum;
  logic [255:0]      node_data;
  logic [7:0][30:0]  node_words;
  logic [7:0][30:0]  leaf_stage_q;
  logic [15:0][30:0] load_q;

  // loader clock
  assign loader_busy = stage_leaf | fill_leaf | fill_node_low | fill_node_high | commit | fold_q;

  mtb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (loader_busy | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // level-buffer node, low macro words 0..3, high macro words 4..7
  assign node_data = node_pair ? buffer_rdata[1] : buffer_rdata[0];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      node_words[w] = node_data[32*w +: 31];
    end
  end

  // first leaf of a pair
  always_ff @(posedge gated_clk) begin
    if (stage_leaf) begin
      leaf_stage_q <= leaf_words;
    end
  end

  // half-sum fold, the cycle after the load
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fold_q <= 1'b0;
    end else begin
      fold_q <= commit;
    end
  end

  // raw state: left child in words 0..7, right child in words 8..15
  // After the load the left half is replaced by the half-sums in two steps, a plain sum with its
  // carry kept aside and then the fold of the carry and of p, to keep each step short.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      pair_sum[w] = {1'b0, load_q[w]} + {1'b0, load_q[w + 8]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fill_leaf) begin
      load_q[7:0] <= leaf_stage_q;
      load_q[15:8] <= leaf_words;
    end
    if (fill_node_low) begin
      load_q[7:0] <= node_words;
    end
    if (fill_node_high) begin
      load_q[15:8] <= node_words;
    end
    if (commit) begin
      for (int w = 0; w < 8; w++) begin
        load_q[w] <= pair_sum[w][30:0];
        carry_q[w] <= pair_sum[w][31];
      end
    end
    if (fold_q) begin
      for (int w = 0; w < 8; w++) begin
        load_q[w] <= fold(load_q[w], carry_q[w]);
      end
    end
  end

  assign load_valid = commit;
  assign load_state = load_q;
  assign half_sum = load_q[7:0];

endmodule
