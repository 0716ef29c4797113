module xcheck_gate_monitor (
  input logic clk,
  input logic enable
);

  // The enable must be known from the second rising edge on, since the first sets the domain's reset register.
  // A simulator clocks registers on an unknown gated edge, so a gate without the reset in its enable would
  // otherwise still look cleared.
  int edges = 0;
  int unknown = 0;
  int first_unknown = -1;

  always @(posedge clk) begin
    if (edges > 0 && $isunknown(enable)) begin
      unknown <= unknown + 1;
      if (first_unknown < 0)
        first_unknown <= edges + 1;
    end
    edges <= edges + 1;
  end

  always @(posedge xcheck_tb.reporting)
    $display("xcheck: gate %m unknown %0d first %0d edges %0d", unknown, first_unknown, edges);

endmodule
