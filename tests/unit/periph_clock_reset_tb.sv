module periph_clock_reset_tb;

  int passed = 0;
  int failed = 0;
  bit finished = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // watchdog
  initial begin
    while (!finished && $time < 200000)
      #1000;
    if (!finished) begin
      $display("FAIL bench timed out");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "bench timed out");
    end
  end

  // clock and the top's phase
  logic clk = 1'b0;
  logic clk_lite_phase = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic clk_lite;
  logic core_reset;
  logic lite_reset;

  initial
    while (!finished)
      #5 clk = ~clk;

  always @(posedge clk)
    clk_lite_phase <= ~clk_lite_phase;

  mtb_clock_reset u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axil_aresetn(s_axil_aresetn),
    .clk_lite_phase(clk_lite_phase),
    .test_mode(test_mode),
    .clk_lite(clk_lite),
    .core_reset(core_reset),
    .lite_reset(lite_reset)
  );

  // expected values from what each clock edge sampled
  logic phase_sampled;
  logic rst_n_sampled;
  logic aresetn_sampled;
  int clk_edges = 0;
  int lite_edges = 0;
  int lite_reset_cycles = 0;

  always @(posedge clk) begin
    phase_sampled <= clk_lite_phase;
    rst_n_sampled <= rst_n;
    clk_edges++;
  end

  always @(posedge clk_lite) begin
    aresetn_sampled <= s_axil_aresetn;
    lite_edges++;
    if (lite_reset === 1'b1)
      lite_reset_cycles++;
  end

  always @(negedge clk) begin
    if (clk_edges > 0) begin
      if (test_mode) begin
        check(clk_lite === 1'b0, "test mode: clk_lite low with clk");
      end else begin
        check(clk_lite === phase_sampled, "clk_lite is the sampled phase");
      end
      check(core_reset === !rst_n_sampled, "core reset registered from rst_n");
    end
    if (lite_edges > 0)
      check(lite_reset === !aresetn_sampled, "register file reset registered on clk_lite");
  end

  always @(posedge clk) begin
    #1;
    if (test_mode && clk_edges > 0)
      check(clk_lite === 1'b1, "test mode: clk_lite high with clk");
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #2;
  endtask

  initial begin
    int edges_before;

    // joint reset at its minimum length
    cycles(1);
    check(!$isunknown(clk_lite), "clk_lite known after the first clock edge");
    cycles(3);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    cycles(4);

    // the divided clock runs through each reset alone and both together
    edges_before = lite_edges;
    rst_n = 1'b0;
    cycles(20);
    check(lite_edges - edges_before == 10, "clk_lite runs through the core reset");
    rst_n = 1'b1;
    edges_before = lite_edges;
    s_axil_aresetn = 1'b0;
    cycles(20);
    check(lite_edges - edges_before == 10, "clk_lite runs through the register file reset");
    rst_n = 1'b0;
    edges_before = lite_edges;
    cycles(20);
    check(lite_edges - edges_before == 10, "clk_lite runs through both resets");
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    cycles(4);

    // a minimum-length register file reset from either clock phase reaches two clk_lite edges
    for (int offset = 0; offset < 4; offset++) begin
      cycles(offset + 1);
      lite_reset_cycles = 0;
      s_axil_aresetn = 1'b0;
      cycles(4);
      s_axil_aresetn = 1'b1;
      cycles(6);
      check(lite_reset_cycles == 2, "minimum register file reset seen on two clk_lite edges");
    end

    // test mode puts clk on the divided clock's tree
    test_mode = 1'b1;
    cycles(2);
    edges_before = lite_edges;
    cycles(10);
    check(lite_edges - edges_before == 10, "test mode: clk_lite at the core rate");
    s_axil_aresetn = 1'b0;
    cycles(2);
    check(lite_reset === 1'b1, "test mode: register file reset on clk");
    s_axil_aresetn = 1'b1;
    test_mode = 1'b0;
    cycles(4);

    finished = 1'b1;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "clock and reset checks failed");
  end

endmodule
