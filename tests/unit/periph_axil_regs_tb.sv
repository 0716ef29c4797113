module periph_axil_regs_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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
    while (!finished && $time < 2000000)
      #1000;
    if (!finished) begin
      $display("FAIL bench timed out");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "bench timed out");
    end
  end

  // clocks and resets
  logic clk = 1'b0;
  logic clk_lite_phase = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic clk_lite;
  logic core_reset;
  logic lite_reset;

  initial
    while (!finished)
      #5 clk = ~clk;

  always @(posedge clk)
    clk_lite_phase <= ~clk_lite_phase;

  mtb_clock_reset u_clock_reset (
    .clk(clk),
    .rst_n(rst_n),
    .s_axil_aresetn(aresetn),
    .clk_lite_phase(clk_lite_phase),
    .test_mode(1'b0),
    .clk_lite(clk_lite),
    .core_reset(core_reset),
    .lite_reset(lite_reset)
  );

  // bus signals
  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready = 1'b0;

  // core side
  logic run;
  logic core_request;
  logic core_write;
  logic [8:0] core_address;
  logic [31:0] core_write_data;
  logic core_acknowledge = 1'b0;
  logic core_error = 1'b0;
  logic [31:0] core_read_data = '0;
  logic run_active = 1'b0;
  logic busy = 1'b0;
  logic [2:0] error_flags = 3'b000;
  logic [31:0] root_count = 32'h0000_0003;
  logic [31:0] node_count = 32'h0000_02fd;

  mtb_axil_regs u_dut (
    .clk_lite(clk_lite),
    .reset(lite_reset),
    .scan_en(1'b0),
    .awaddr(awaddr),
    .awprot(3'b000),
    .awvalid(awvalid),
    .awready(awready),
    .wdata(wdata),
    .wstrb(wstrb),
    .wvalid(wvalid),
    .wready(wready),
    .bresp(bresp),
    .bvalid(bvalid),
    .bready(bready),
    .araddr(araddr),
    .arprot(3'b000),
    .arvalid(arvalid),
    .arready(arready),
    .rdata(rdata),
    .rresp(rresp),
    .rvalid(rvalid),
    .rready(rready),
    .run(run),
    .core_request(core_request),
    .core_write(core_write),
    .core_address(core_address),
    .core_write_data(core_write_data),
    .core_acknowledge(core_acknowledge),
    .core_error(core_error),
    .core_read_data(core_read_data),
    .core_in_reset(core_reset),
    .run_active(run_active),
    .busy(busy),
    .error_flags(error_flags),
    .root_count(root_count),
    .node_count(node_count)
  );

  // core model: constants memory and error flags behind the four-phase handshake
  logic [31:0] const_model [256];
  int core_delay = 2;
  int core_release_delay = 0;
  int core_release_wait = 0;
  int core_wait = 0;
  int core_accesses = 0;
  int const_writes [256];
  logic request_seen = 1'b0;
  logic core_write_seen;
  logic [8:0] core_address_seen;
  logic [31:0] core_write_data_seen;

  always @(posedge clk) begin
    if (core_reset) begin
      core_acknowledge <= 1'b0;
      core_wait = 0;
      core_release_wait = 0;
      request_seen = 1'b0;
    end else if (core_request && !core_acknowledge) begin
      if (request_seen)
        check(core_write == core_write_seen && core_address == core_address_seen && core_write_data == core_write_data_seen,
              "request fields stable while the request is open");
      request_seen = 1'b1;
      core_write_seen = core_write;
      core_address_seen = core_address;
      core_write_data_seen = core_write_data;
      if (core_wait < core_delay) begin
        core_wait++;
      end else begin
        core_wait = 0;
        core_accesses++;
        core_acknowledge <= 1'b1;
        core_error <= 1'b0;
        if (core_write && core_address[8]) begin
          error_flags <= error_flags & ~core_write_data[2:0];
        end else if (core_write) begin
          const_model[core_address[7:0]] = core_write_data;
          const_writes[core_address[7:0]]++;
        end else begin
          core_read_data <= const_model[core_address[7:0]];
        end
      end
    end else if (!core_request && core_acknowledge) begin
      if (core_release_wait < core_release_delay) begin
        core_release_wait++;
      end else begin
        core_release_wait = 0;
        core_acknowledge <= 1'b0;
      end
      core_wait = 0;
      request_seen = 1'b0;
    end
  end

  logic request_previous = 1'b0;

  always @(posedge clk) begin
    if (!request_previous && core_request === 1'b1)
      check(!core_acknowledge, "no new request while the acknowledge is high");
    request_previous <= core_request === 1'b1;
  end

  // bus rules watched every cycle
  logic bvalid_previous = 1'b0;
  logic bready_previous = 1'b0;
  logic [1:0] bresp_previous;
  logic rvalid_previous = 1'b0;
  logic rready_previous = 1'b0;
  logic [1:0] rresp_previous;
  logic [31:0] rdata_previous;
  int accepted_in_reset = 0;

  always @(negedge clk_lite) begin
    // before the first clk_lite edge nothing is known yet, not even the reset register
    if (lite_reset === 1'b1)
      check(awready === 1'b0 && wready === 1'b0 && arready === 1'b0 && bvalid === 1'b0 && rvalid === 1'b0,
            "no ready or valid while the register file is in reset");
    if (lite_reset === 1'b0) begin
      check(awready === wready, "write address and data accepted together");
      check(!(bvalid && rvalid), "one response at a time");
      if (bvalid_previous && !bready_previous)
        check(bvalid && bresp == bresp_previous, "write response held until taken");
      if (rvalid_previous && !rready_previous)
        check(rvalid && rresp == rresp_previous && rdata == rdata_previous, "read response held until taken");
    end
    bvalid_previous = bvalid && lite_reset === 1'b0;
    bready_previous = bready;
    bresp_previous = bresp;
    rvalid_previous = rvalid && lite_reset === 1'b0;
    rready_previous = rready;
    rresp_previous = rresp;
    rdata_previous = rdata;
  end

  // bus master
  task automatic next_cycle();
    @(posedge clk_lite);
    #1;
  endtask

  bit abandon = 1'b0;
  int response_delay = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    int cycles;
    done = 1'b0;
    response = 2'bxx;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    cycles = 0;
    while (!(awready && wready) && !abandon && cycles < 200) begin
      next_cycle();
      cycles++;
    end
    if (abandon || cycles >= 200) begin
      awvalid = 1'b0;
      wvalid = 1'b0;
      return;
    end
    next_cycle();
    awvalid = 1'b0;
    wvalid = 1'b0;
    repeat (response_delay) next_cycle();
    bready = 1'b1;
    cycles = 0;
    while (!bvalid && !abandon && cycles < 200) begin
      next_cycle();
      cycles++;
    end
    if (abandon || cycles >= 200) begin
      bready = 1'b0;
      return;
    end
    response = bresp;
    next_cycle();
    bready = 1'b0;
    done = 1'b1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    int cycles;
    done = 1'b0;
    response = 2'bxx;
    data = 'x;
    araddr = address;
    arvalid = 1'b1;
    cycles = 0;
    while (!arready && !abandon && cycles < 200) begin
      next_cycle();
      cycles++;
    end
    if (abandon || cycles >= 200) begin
      arvalid = 1'b0;
      return;
    end
    next_cycle();
    arvalid = 1'b0;
    repeat (response_delay) next_cycle();
    rready = 1'b1;
    cycles = 0;
    while (!rvalid && !abandon && cycles < 200) begin
      next_cycle();
      cycles++;
    end
    if (abandon || cycles >= 200) begin
      rready = 1'b0;
      return;
    end
    response = rresp;
    data = rdata;
    next_cycle();
    rready = 1'b0;
    done = 1'b1;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    bit done;
    axi_write(address, data, strobe, response, done);
    check(done && response === expected, what);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected,
                             input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    check(done && response === expected && data === expected_data, what);
  endtask

  task automatic lite_reset_pulse(input int clk_cycles);
    @(posedge clk);
    #1;
    aresetn = 1'b0;
    repeat (clk_cycles) @(posedge clk);
    #1;
    aresetn = 1'b1;
  endtask

  task automatic core_reset_pulse(input int clk_cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (clk_cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  int gated_edges = 0;


  always @(posedge u_dut.gated_clk)
    gated_edges++;

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int accesses_before;
    int edges_before;
    longint write_accept_time;
    longint read_accept_time;
    longint write_response_time;
    longint read_response_time;

    for (int word = 0; word < 256; word++) begin
      const_model[word] = 32'h0000_1000 + word;
      const_writes[word] = 0;
    end

    // joint reset at its minimum length
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    aresetn = 1'b1;
    check(!$isunknown({awready, wready, arready, bvalid, rvalid, bresp, rresp, run, core_request}),
          "bus outputs known after the joint reset");
    repeat (2) next_cycle();

    // read-only registers and status
    run_active = 1'b1;
    busy = 1'b0;
    error_flags = 3'b101;
    read_expect(12'h000, 32'h4D54_4231, OKAY, "ID value");
    read_expect(12'h003, 32'h4D54_4231, OKAY, "address bits 1 and 0 ignored");
    read_expect(12'h004, 32'h0, OKAY, "CONTROL after reset");
    read_expect(12'h008, 32'h2, OKAY, "STATUS shows ACTIVE");
    read_expect(12'h00C, 32'h5, OKAY, "ERROR shows the flags");
    read_expect(12'h010, 32'h3, OKAY, "ROOTS");
    read_expect(12'h014, 32'h2fd, OKAY, "NODES");
    run_active = 1'b0;
    busy = 1'b1;
    read_expect(12'h008, 32'h1, OKAY, "STATUS shows BUSY");
    busy = 1'b0;

    // unmapped offsets
    read_expect(12'h018, 32'h0, SLVERR, "unmapped read above NODES");
    read_expect(12'h3FC, 32'h0, SLVERR, "unmapped read below the window");
    read_expect(12'h800, 32'h0, SLVERR, "unmapped read above the window");
    read_expect(12'hFFC, 32'h0, SLVERR, "unmapped read at the top");
    write_expect(12'h01C, 32'h1, 4'hf, SLVERR, "unmapped write above NODES");
    write_expect(12'hC00, 32'h1, 4'hf, SLVERR, "unmapped write at the top");

    // writes to read-only registers
    write_expect(12'h000, 32'h0, 4'hf, OKAY, "write to ID ignored");
    write_expect(12'h008, 32'h7, 4'hf, OKAY, "write to STATUS ignored");
    write_expect(12'h010, 32'h0, 4'hf, OKAY, "write to ROOTS ignored");
    write_expect(12'h014, 32'h0, 4'hf, OKAY, "write to NODES ignored");
    read_expect(12'h000, 32'h4D54_4231, OKAY, "ID unchanged");

    // control register and byte strobes
    write_expect(12'h004, 32'h1, 4'b1110, OKAY, "CONTROL write without byte 0");
    read_expect(12'h004, 32'h0, OKAY, "RUN unchanged without byte 0");
    check(run === 1'b0, "run output low");
    write_expect(12'h004, 32'hffff_ff01, 4'b0001, OKAY, "CONTROL write of RUN");
    read_expect(12'h004, 32'h1, OKAY, "RUN set");
    check(run === 1'b1, "run output high");

    // constants window blocked while running, busy or in core reset
    accesses_before = core_accesses;
    write_expect(12'h400, 32'h1234, 4'hf, SLVERR, "CONST write while RUN");
    read_expect(12'h400, 32'h0, SLVERR, "CONST read while RUN");
    write_expect(12'h004, 32'h0, 4'hf, OKAY, "CONTROL clear RUN");
    busy = 1'b1;
    write_expect(12'h404, 32'h1234, 4'hf, SLVERR, "CONST write while BUSY");
    read_expect(12'h404, 32'h0, SLVERR, "CONST read while BUSY");
    busy = 1'b0;
    rst_n = 1'b0;
    repeat (3) next_cycle();
    write_expect(12'h408, 32'h1234, 4'hf, SLVERR, "CONST write in core reset");
    read_expect(12'h408, 32'h0, SLVERR, "CONST read in core reset");
    write_expect(12'h00C, 32'h7, 4'hf, SLVERR, "ERROR write in core reset");
    write_expect(12'h004, 32'h1, 4'hf, OKAY, "CONTROL write in core reset");
    read_expect(12'h008, 32'h4, OKAY, "STATUS shows CORE_RESET");
    write_expect(12'h004, 32'h0, 4'hf, OKAY, "CONTROL clear in core reset");
    rst_n = 1'b1;
    repeat (2) next_cycle();
    check(core_accesses == accesses_before, "blocked accesses never reach the core");

    // value and strobe rules
    write_expect(12'h40C, 32'h7FFF_FFFF, 4'hf, SLVERR, "CONST write of p");
    write_expect(12'h40C, 32'h8000_0000, 4'hf, SLVERR, "CONST write with bit 31");
    write_expect(12'h40C, 32'hFFFF_FFFF, 4'hf, SLVERR, "CONST write of all ones");
    write_expect(12'h40C, 32'h0000_0001, 4'b0111, SLVERR, "CONST write with a partial strobe");
    write_expect(12'h40C, 32'h0000_0001, 4'b0000, SLVERR, "CONST write with no strobe");
    check(core_accesses == accesses_before, "refused writes never reach the core");
    read_expect(12'h40C, 32'h0000_1003, OKAY, "refused writes leave the word");
    write_expect(12'h40C, 32'h7FFF_FFFE, 4'hf, OKAY, "CONST write of p - 1");
    read_expect(12'h40C, 32'h7FFF_FFFE, OKAY, "CONST read back");
    write_expect(12'h7FF, 32'h0000_0055, 4'hf, OKAY, "CONST write to the last word");
    read_expect(12'h7FC, 32'h0000_0055, OKAY, "CONST last word read back");
    check(const_writes[255] == 1 && const_writes[3] == 1, "each accepted write done once");

    // error flags clear through the core
    error_flags = 3'b111;
    write_expect(12'h00C, 32'h2, 4'b1110, OKAY, "ERROR write without byte 0");
    read_expect(12'h00C, 32'h7, OKAY, "ERROR unchanged without byte 0");
    write_expect(12'h00C, 32'h5, 4'b0001, OKAY, "ERROR write one to clear");
    read_expect(12'h00C, 32'h2, OKAY, "ERROR bits cleared");

    // write taken before a read offered in the same cycle
    write_accept_time = 0;
    read_accept_time = 0;
    fork
      begin
        axi_write(12'h410, 32'h0000_0aaa, 4'hf, response, done);
        write_response_time = $time;
      end
      begin
        logic [31:0] read_data;
        logic [1:0] read_response;
        bit read_done;
        axi_read(12'h410, read_data, read_response, read_done);
        read_response_time = $time;
        check(read_done && read_response === OKAY && read_data === 32'h0000_0aaa, "read after the write sees its data");
      end
      begin
        while (!(awready && awvalid) || !(arready && arvalid)) begin
          if (awready && awvalid && write_accept_time == 0)
            write_accept_time = $time;
          if (arready && arvalid && read_accept_time == 0)
            read_accept_time = $time;
          next_cycle();
          if (write_accept_time != 0 && read_accept_time != 0)
            break;
        end
      end
    join
    check(done && response === OKAY, "concurrent write answered");
    check(write_accept_time != 0 && write_accept_time < read_accept_time, "write accepted before the read");
    check(write_response_time < read_response_time, "write answered before the read");

    // a write address without its data lets the read go first
    awaddr = 12'h004;
    awvalid = 1'b1;
    fork
      read_expect(12'h000, 32'h4D54_4231, OKAY, "read passes a write that lacks its data");
    join
    check(!awready, "write address waits for its data");
    wdata = 32'h0;
    wstrb = 4'hf;
    wvalid = 1'b1;
    while (!awready)
      next_cycle();
    next_cycle();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    while (!bvalid)
      next_cycle();
    check(bresp === OKAY, "late write data accepted");
    next_cycle();
    bready = 1'b0;

    // register file reset with the bus idle still clears RUN
    write_expect(12'h004, 32'h1, 4'hf, OKAY, "RUN set before an idle reset");
    repeat (4) next_cycle();
    lite_reset_pulse(4);
    while (lite_reset)
      next_cycle();
    check(run === 1'b0, "RUN cleared by a reset of the idle register file");

    // clock stops while the bus is idle
    repeat (3) next_cycle();
    edges_before = gated_edges;
    repeat (10) next_cycle();
    check(gated_edges == edges_before, "register file clock stopped while idle");

    // register file reset with a core access open: no response afterwards, bus usable again
    core_delay = 12;
    fork
      begin
        axi_read(12'h410, data, response, done);
        check(!done, "read abandoned by the register file reset");
      end
      begin
        while (!core_request)
          next_cycle();
        abandon = 1'b1;
        lite_reset_pulse(4);
        abandon = 1'b0;
      end
    join
    check(run === 1'b0, "RUN low after the register file reset");
    repeat (40) begin
      next_cycle();
      check(!rvalid && !bvalid, "no response left over from before the reset");
    end
    check(!core_request && !core_acknowledge, "core handshake closed after the reset");
    core_delay = 2;
    read_expect(12'h410, 32'h0000_0aaa, OKAY, "access after the register file reset");

    // register file reset while a write response waits
    fork
      begin
        awaddr = 12'h004;
        wdata = 32'h1;
        wstrb = 4'hf;
        awvalid = 1'b1;
        wvalid = 1'b1;
        while (!awready)
          next_cycle();
        next_cycle();
        awvalid = 1'b0;
        wvalid = 1'b0;
        repeat (3) next_cycle();
        check(bvalid, "write response waits for bready");
        lite_reset_pulse(4);
      end
    join
    repeat (10) begin
      next_cycle();
      check(!bvalid, "pending write response dropped by the reset");
    end
    read_expect(12'h004, 32'h0, OKAY, "RUN cleared by the reset");

    // access held during the reset is taken in the first cycle after it
    @(posedge clk);
    #1;
    aresetn = 1'b0;
    araddr = 12'h000;
    arvalid = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    aresetn = 1'b1;
    while (lite_reset)
      next_cycle();
    check(!arready, "first cycle after the reset offers no ready yet");
    next_cycle();
    check(arready, "read accepted in the second cycle after the reset");
    next_cycle();
    arvalid = 1'b0;
    rready = 1'b1;
    check(rvalid && rdata === 32'h4D54_4231 && rresp === OKAY, "read answered after the reset");
    next_cycle();
    rready = 1'b0;

    // core reset while a write waits for the core: error response
    core_delay = 30;
    fork
      write_expect(12'h420, 32'h0000_0bbb, 4'hf, SLVERR, "CONST write cut by a core reset");
      begin
        while (!core_request)
          next_cycle();
        core_reset_pulse(4);
      end
    join
    core_delay = 2;
    read_expect(12'h420, 32'h0000_1008, OKAY, "cut write did not take effect");
    check(const_writes[8] == 0, "cut write never performed");

    // core reset at the cycle the core acknowledges
    core_delay = 3;
    fork
      begin
        logic [1:0] cut_response;
        bit cut_done;
        axi_write(12'h424, 32'h0000_0ccc, 4'hf, cut_response, cut_done);
        check(cut_done && (cut_response === OKAY || cut_response === SLVERR), "write answered across a core reset");
      end
      begin
        while (!core_acknowledge)
          @(posedge clk);
        #1;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
    join
    check(const_writes[9] <= 1, "write across a core reset done at most once here");
    read_expect(12'h424, 32'h0000_0ccc, OKAY, "access in the first cycles after the core reset");

    // random traffic against the model
    for (int step = 0; step < 400; step++) begin
      logic [11:0] address;
      logic [31:0] value;
      logic [3:0] strobe;
      logic [1:0] expected;
      logic [31:0] expected_data;
      logic [7:0] word;
      bit blocked;
      int kind;
      kind = $urandom % 10;
      word = 8'($urandom % 8);
      address = kind < 6 ? {2'b01, word, 2'($urandom)} : {6'd0, 3'($urandom % 7), 2'b00, 1'b0};
      if (kind == 9)
        address = 12'h800 + 12'($urandom % 1024);
      value = ($urandom % 4 == 0) ? $urandom : 32'($urandom % 1000);
      strobe = ($urandom % 5 == 0) ? 4'($urandom) : 4'hf;
      busy = ($urandom % 6) == 0;
      core_delay = $urandom % 5;
      core_release_delay = $urandom % 12;
      response_delay = $urandom % 3;
      blocked = busy | run;
      if ($urandom % 2 == 1) begin
        logic [1:0] got;
        bit got_done;
        expected = OKAY;
        if (address[11:10] == 2'b01) begin
          if (blocked || strobe != 4'hf || value >= 32'h7FFF_FFFF)
            expected = SLVERR;
        end else if (address[11:10] != 2'b00 || address[9:2] > 8'd5) begin
          expected = SLVERR;
        end
        if (address[11:2] == 10'h001 && strobe[0] && expected == OKAY) begin
          value = value & 32'h1;
        end
        axi_write(address, value, strobe, got, got_done);
        check(got_done && got === expected, "random write response");
      end else begin
        logic [31:0] got_data;
        logic [1:0] got;
        bit got_done;
        expected = OKAY;
        expected_data = 32'd0;
        if (address[11:10] == 2'b01) begin
          if (blocked)
            expected = SLVERR;
          else
            expected_data = const_model[address[9:2]];
        end else if (address[11:10] != 2'b00) begin
          expected = SLVERR;
        end else begin
          case (address[9:2])
            8'd0: expected_data = 32'h4D54_4231;
            8'd1: expected_data = {31'd0, run};
            8'd2: expected_data = {29'd0, 1'b0, run_active, busy};
            8'd3: expected_data = {29'd0, error_flags};
            8'd4: expected_data = root_count;
            8'd5: expected_data = node_count;
            default: expected = SLVERR;
          endcase
        end
        axi_read(address, got_data, got, got_done);
        check(got_done && got === expected && got_data === expected_data, "random read");
      end
    end
    busy = 1'b0;

    finished = 1'b1;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "register file checks failed");
  end

endmodule
