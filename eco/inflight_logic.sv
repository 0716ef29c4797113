// Logic that the count's fifth bit adds on release 2.4's routed database, mapped onto its free spare cells. Its
// inputs are nets that scripts/eco3_trace.py finds there: the walker's commit and finish of each context, the
// clear of each context's counters, the level decode of the finishing node and each context's release term.
// The two fifth-bit registers are spare scan flops, read at QN.
module inflight_logic (
  input  logic [7:0] inflight_n,
  input  logic [1:0] top_n,
  input  logic [1:0] increment,
  input  logic [1:0] decrement,
  input  logic [1:0] clear,
  input  logic       root_level,
  input  logic [1:0] release_old,
  output logic [1:0] top_next,
  output logic [1:0] release_new
);

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic [3:0] low;
    logic wrap_up;
    logic wrap_down;

    assign low = ~inflight_n[4 * c +: 4];

    // the count passes 15 up or 0 down
    assign wrap_up = increment[c] & ~decrement[c] & (&low);
    assign wrap_down = decrement[c] & ~increment[c] & ~(|low);
    assign top_next[c] = ~clear[c] & (~top_n[c] ^ (wrap_up | wrap_down));

    // the release term of the four-bit count, held while the fifth bit is set unless the root finishes
    assign release_new[c] = release_old[c] & (top_n[c] | (decrement[c] & root_level));
  end

endmodule
