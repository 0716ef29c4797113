module periph_wrappers_tb;

  int passed = 0;
  int failed = 0;
  bit finished = 1'b0;

  logic clk = 1'b0;

  initial
    while (!finished)
      #5 clk = ~clk;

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

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // level buffer, state bank and constants memory wrappers
  logic test_mode = 1'b0;

  logic large_ce = 1'b0;
  logic large_we = 1'b0;
  logic [7:0] large_addr = '0;
  logic [127:0] large_wdata = '0;
  logic [127:0] large_rdata;

  logic wide_ce = 1'b0;
  logic wide_we = 1'b0;
  logic [5:0] wide_addr = '0;
  logic [255:0] wide_wdata = '0;
  logic [255:0] wide_rdata;

  logic narrow_ce = 1'b0;
  logic narrow_we = 1'b0;
  logic [7:0] narrow_addr = '0;
  logic [31:0] narrow_wdata = '0;
  logic [31:0] narrow_rdata;

  mtb_sram_256x128 u_level_buffer (
    .clk(clk),
    .test_mode(test_mode),
    .ce(large_ce),
    .we(large_we),
    .addr(large_addr),
    .wdata(large_wdata),
    .rdata(large_rdata)
  );

  mtb_sram_64x256 u_state_bank (
    .clk(clk),
    .test_mode(test_mode),
    .ce(wide_ce),
    .we(wide_we),
    .addr(wide_addr),
    .wdata(wide_wdata),
    .rdata(wide_rdata)
  );

  mtb_sram_256x32 u_const_memory (
    .clk(clk),
    .test_mode(test_mode),
    .ce(narrow_ce),
    .we(narrow_we),
    .addr(narrow_addr),
    .wdata(narrow_wdata),
    .rdata(narrow_rdata)
  );

  // clock gate and clock mux
  logic gate_enable = 1'b0;
  logic gate_test_enable = 1'b0;
  logic gated_clk;
  int gated_edges = 0;
  logic gated_glitch = 1'b0;

  mtb_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk)
    gated_edges++;

  always @(gated_clk)
    if (gated_clk === 1'b1 && clk !== 1'b1)
      gated_glitch = 1'b1;

  logic slow_clk = 1'b0;
  logic mux_select = 1'b0;
  logic mux_out;

  // edges of the two mux inputs never meet, so each sample below sees settled values
  initial begin
    #2;
    while (!finished)
      #20 slow_clk = ~slow_clk;
  end

  mtb_clock_mux u_clock_mux (
    .clk_a(slow_clk),
    .clk_b(clk),
    .select(mux_select),
    .clk_out(mux_out)
  );

  // one access per cycle, driven on the falling edge
  task automatic large_access(input bit enable, input bit write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    large_ce = enable;
    large_we = write;
    large_addr = address;
    large_wdata = data;
    @(negedge clk);
    large_ce = 1'b0;
    large_we = 1'b0;
  endtask

  task automatic wide_access(input bit enable, input bit write, input logic [5:0] address, input logic [255:0] data);
    @(negedge clk);
    wide_ce = enable;
    wide_we = write;
    wide_addr = address;
    wide_wdata = data;
    @(negedge clk);
    wide_ce = 1'b0;
    wide_we = 1'b0;
  endtask

  task automatic narrow_access(input bit enable, input bit write, input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    narrow_ce = enable;
    narrow_we = write;
    narrow_addr = address;
    narrow_wdata = data;
    @(negedge clk);
    narrow_ce = 1'b0;
    narrow_we = 1'b0;
  endtask

  logic [127:0] large_model [256];
  logic [255:0] wide_model [64];
  logic [31:0] narrow_model [256];
  bit large_written [256];
  bit wide_written [64];
  bit narrow_written [256];

  initial begin
    logic [127:0] large_first;
    logic [255:0] wide_first;
    logic [31:0] narrow_first;
    logic [127:0] large_held;
    int edges_before;

    // same address written twice reads the second value only
    large_first = {4{32'hf0f0_a5a5}};
    large_access(1, 1, 8'd17, large_first);
    large_access(1, 1, 8'd17, ~large_first);
    large_access(1, 0, 8'd17, '0);
    check(large_rdata === ~large_first, "256x128 second write replaces the first");

    wide_first = {8{32'h3c3c_0ff0}};
    wide_access(1, 1, 6'd40, wide_first);
    wide_access(1, 1, 6'd40, ~wide_first);
    wide_access(1, 0, 6'd40, '0);
    check(wide_rdata === ~wide_first, "64x256 second write replaces the first");

    narrow_first = 32'h5a5a_00ff;
    narrow_access(1, 1, 8'd200, narrow_first);
    narrow_access(1, 1, 8'd200, ~narrow_first);
    narrow_access(1, 0, 8'd200, '0);
    check(narrow_rdata === ~narrow_first, "256x32 second write replaces the first");

    // read data holds while the macro is idle or written
    large_held = large_rdata;
    repeat (5) @(negedge clk);
    check(large_rdata === large_held, "256x128 read data holds while disabled");
    large_access(1, 1, 8'd3, 128'h1234);
    check(large_rdata === large_held, "256x128 read data holds across a write");
    check(!$isunknown(large_rdata), "256x128 read data known while disabled");

    // test mode blocks writes and reads
    test_mode = 1'b1;
    large_access(1, 1, 8'd17, large_first);
    narrow_access(1, 1, 8'd200, narrow_first);
    wide_access(1, 1, 6'd40, wide_first);
    large_access(1, 0, 8'd3, '0);
    check(large_rdata === large_held, "256x128 read ignored in test mode");
    test_mode = 1'b0;
    large_access(1, 0, 8'd17, '0);
    check(large_rdata === ~large_first, "256x128 write ignored in test mode");
    wide_access(1, 0, 6'd40, '0);
    check(wide_rdata === ~wide_first, "64x256 write ignored in test mode");
    narrow_access(1, 0, 8'd200, '0);
    check(narrow_rdata === ~narrow_first, "256x32 write ignored in test mode");

    // random accesses against a reference array
    large_written[17] = 1;
    large_model[17] = ~large_first;
    large_written[3] = 1;
    large_model[3] = 128'h1234;
    wide_written[40] = 1;
    wide_model[40] = ~wide_first;
    narrow_written[200] = 1;
    narrow_model[200] = ~narrow_first;
    for (int step = 0; step < 600; step++) begin
      logic [7:0] address;
      logic [255:0] data;
      bit write;
      address = 8'($urandom);
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      write = ($urandom % 3) == 0;
      case (step % 3)
        0: begin
          address[7:3] = 5'd0;
          large_access(1, write, address, data[127:0]);
          if (write) begin
            large_model[address] = data[127:0];
            large_written[address] = 1;
          end else if (large_written[address]) begin
            check(large_rdata === large_model[address], "256x128 random read");
          end
        end
        1: begin
          address[7:3] = 5'd0;
          wide_access(1, write, address[5:0], data);
          if (write) begin
            wide_model[address[5:0]] = data;
            wide_written[address[5:0]] = 1;
          end else if (wide_written[address[5:0]]) begin
            check(wide_rdata === wide_model[address[5:0]], "64x256 random read");
          end
        end
        default: begin
          address[7:3] = 5'd0;
          narrow_access(1, write, address, data[31:0]);
          if (write) begin
            narrow_model[address] = data[31:0];
            narrow_written[address] = 1;
          end else if (narrow_written[address]) begin
            check(narrow_rdata === narrow_model[address], "256x32 random read");
          end
        end
      endcase
    end

    // clock gate passes edges only while enabled
    @(negedge clk);
    edges_before = gated_edges;
    repeat (4) @(negedge clk);
    check(gated_edges == edges_before, "gate closed without enable");
    gate_enable = 1'b1;
    repeat (4) @(negedge clk);
    check(gated_edges == edges_before + 4, "gate open with enable");
    gate_enable = 1'b0;
    gate_test_enable = 1'b1;
    repeat (3) @(negedge clk);
    check(gated_edges == edges_before + 7, "gate open with test enable");
    gate_test_enable = 1'b0;
    @(posedge clk);
    #1;
    gate_enable = 1'b1;
    #2;
    gate_enable = 1'b0;
    repeat (2) @(negedge clk);
    check(gated_edges == edges_before + 7, "enable pulse in the high phase gives no edge");
    check(!gated_glitch, "gated clock never high while the clock is low");

    // clock mux follows its select
    mux_select = 1'b0;
    for (int sample = 0; sample < 40; sample++) begin
      @(clk);
      #1;
      check(mux_out === slow_clk, "mux passes clk_a with select low");
      #2;
      check(mux_out === slow_clk, "mux passes clk_a with select low");
    end
    mux_select = 1'b1;
    for (int sample = 0; sample < 40; sample++) begin
      @(clk);
      #1;
      check(mux_out === clk, "mux passes clk_b with select high");
      #2;
      check(mux_out === clk, "mux passes clk_b with select high");
    end

    finished = 1'b1;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "wrapper checks failed");
  end

endmodule
