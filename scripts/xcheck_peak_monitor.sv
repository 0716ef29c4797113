module xcheck_peak_monitor (
  input logic       clk,
  input logic [5:0] slot_peak,
  input logic [5:0] peak_q
);

  // sampled mid-cycle, like the bench's control outputs, from the cycle in which both resets end
  int samples = 0;
  int peak_unknown = 0;
  int peak_first = -1;
  int register_unknown = 0;
  int register_first = -1;

  always @(negedge clk) begin
    if (xcheck_tb.cycle >= xcheck_tb.RESET_CYCLES) begin
      samples <= samples + 1;
      if ($isunknown(slot_peak)) begin
        peak_unknown <= peak_unknown + 1;
        if (peak_first < 0)
          peak_first <= xcheck_tb.cycle;
      end
      if ($isunknown(peak_q)) begin
        register_unknown <= register_unknown + 1;
        if (register_first < 0)
          register_first <= xcheck_tb.cycle;
      end
    end
  end

  // Reported in the clock gates' form, which the check judges: no unknown sample, and more than one sample.
  always @(posedge xcheck_tb.reporting) begin
    $display("xcheck: gate %m.slot_peak unknown %0d first %0d edges %0d", peak_unknown, peak_first, samples);
    $display("xcheck: gate %m.peak_q unknown %0d first %0d edges %0d", register_unknown, register_first, samples);
  end

endmodule

bind mtb_state_store xcheck_peak_monitor u_peak_monitor (
  .clk(clk),
  .slot_peak(slot_peak),
  .peak_q(peak_q)
);
