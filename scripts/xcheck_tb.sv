module xcheck_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 4000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clk_lite_phase = 1'b0;
  logic [255:0] s_leaf_tdata = '0;
  logic         s_leaf_tvalid = 1'b0;
  logic         s_leaf_tlast = 1'b0;
  logic         s_leaf_tready;
  logic [255:0] m_node_tdata;
  logic [15:0]  m_node_tuser;
  logic         m_node_tvalid;
  logic         m_node_tlast;
  logic         m_node_tready = 1'b1;
  logic         s_axil_aresetn = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  seosan_mtb dut (.*);

  bind mtb_clock_gate xcheck_gate_monitor u_monitor (
    .clk(clk),
    .enable(enable)
  );

  // core clock and divider phase
  initial forever begin
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  end

  always @(posedge clk)
    clk_lite_phase <= ~clk_lite_phase;

  // bus master clock, in phase with clk_lite
  logic master_clk = 1'b0;
  always @(posedge clk)
    master_clk <= clk_lite_phase;

  // both resets at their minimum length
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == RESET_CYCLES - 1) begin
      rst_n <= 1'b1;
      s_axil_aresetn <= 1'b1;
    end
  end

  // control outputs, sampled mid-cycle after reset
  localparam int OUTPUTS = 10;
  string names [OUTPUTS] = '{"s_leaf_tready", "m_node_tvalid", "m_node_tlast", "s_axil_awready", "s_axil_wready",
                             "s_axil_bresp", "s_axil_bvalid", "s_axil_arready", "s_axil_rresp", "s_axil_rvalid"};
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int samples = 0;
  logic [OUTPUTS - 1:0] unknown_now;

  always_comb begin
    unknown_now[0] = $isunknown(s_leaf_tready);
    unknown_now[1] = $isunknown(m_node_tvalid);
    unknown_now[2] = $isunknown(m_node_tlast);
    unknown_now[3] = $isunknown(s_axil_awready);
    unknown_now[4] = $isunknown(s_axil_wready);
    unknown_now[5] = $isunknown(s_axil_bresp);
    unknown_now[6] = $isunknown(s_axil_bvalid);
    unknown_now[7] = $isunknown(s_axil_arready);
    unknown_now[8] = $isunknown(s_axil_rresp);
    unknown_now[9] = $isunknown(s_axil_rvalid);
  end

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1;
    end
  end

  always @(negedge clk) begin
    if (cycle >= RESET_CYCLES) begin
      samples <= samples + 1;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown_now[i]) begin
          unknown[i] <= unknown[i] + 1;
          if (first_unknown[i] < 0)
            first_unknown[i] <= cycle;
        end
      end
    end
  end

  // RUN written, then STATUS read
  int writes = 0;
  int reads = 0;
  initial begin
    wait (cycle == RESET_CYCLES + 4);
    @(posedge master_clk);
    s_axil_awaddr <= CONTROL_ADDRESS;
    s_axil_wdata <= 32'h1;
    s_axil_wstrb <= 4'hf;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    for (int i = 0; i < 64; i++) begin
      @(posedge master_clk);
      if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1)
        break;
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    for (int i = 0; i < 64; i++) begin
      @(posedge master_clk);
      if (s_axil_bvalid === 1'b1) begin
        writes++;
        break;
      end
    end
    s_axil_bready <= 1'b0;

    @(posedge master_clk);
    s_axil_araddr <= STATUS_ADDRESS;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    for (int i = 0; i < 64; i++) begin
      @(posedge master_clk);
      if (s_axil_arready === 1'b1)
        break;
    end
    s_axil_arvalid <= 1'b0;
    for (int i = 0; i < 64; i++) begin
      @(posedge master_clk);
      if (s_axil_rvalid === 1'b1) begin
        reads++;
        break;
      end
    end
    s_axil_rready <= 1'b0;
  end

  // one leaf pair
  int beats = 0;
  initial begin
    wait (cycle == RESET_CYCLES);
    @(posedge clk);
    s_leaf_tdata <= {8{32'h0000_0003}};
    s_leaf_tvalid <= 1'b1;
    while (beats < 2) begin
      @(posedge clk);
      if (s_leaf_tready === 1'b1) begin
        beats++;
        s_leaf_tdata <= {8{32'h0000_0005}};
        if (beats == 2)
          s_leaf_tvalid <= 1'b0;
      end
    end
  end

  int nodes = 0;
  always @(posedge clk)
    if (m_node_tvalid === 1'b1 && m_node_tready)
      nodes <= nodes + 1;

  logic reporting = 1'b0;
  initial begin
    wait (cycle == RESET_CYCLES + CHECKED_CYCLES);
    @(posedge clk);
    reporting = 1'b1;
    #1;
    for (int i = 0; i < OUTPUTS; i++)
      $display("xcheck: output %s unknown %0d first %0d samples %0d", names[i], unknown[i], first_unknown[i], samples);
    $display("xcheck: traffic writes %0d reads %0d beats %0d nodes %0d", writes, reads, beats, nodes);
    $display("xcheck: end");
    $finish;
  end

endmodule
