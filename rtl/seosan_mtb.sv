module seosan_mtb
  import mtb_pkg::*;
#(
  parameter int POWER_UNITS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_lite_phase,
  input  logic [255:0] s_leaf_tdata,
  input  logic         s_leaf_tvalid,
  input  logic         s_leaf_tlast,
  output logic         s_leaf_tready,
  output logic [255:0] m_node_tdata,
  output logic [15:0]  m_node_tuser,
  output logic         m_node_tvalid,
  output logic         m_node_tlast,
  input  logic         m_node_tready,
  input  logic         s_axil_aresetn,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic                         clk_lite;
  logic                         core_reset;
  logic                         lite_reset;

  // register file and constants
  logic                         run;
  logic                         core_request;
  logic                         core_write;
  logic [8:0]                   core_address;
  logic [31:0]                  core_write_data;
  logic                         core_acknowledge;
  logic                         core_error;
  logic [31:0]                  core_read_data;
  logic                         active;
  logic                         busy;
  logic [2:0]                   error_flags;
  logic [31:0]                  root_count;
  logic [31:0]                  node_count;
  logic                         const_start;
  logic                         const_need;
  logic [3:0]                   const_round;
  logic [15:0][30:0]            round_const;
  logic [30:0]                  alpha;
  logic [30:0]                  beta;
  logic                         const_ce;
  logic                         const_we;
  logic [7:0]                   const_addr;
  logic [31:0]                  const_wdata;
  logic [31:0]                  const_rdata;

  // streams
  logic                         leaf_valid;
  logic [7:0][30:0]             leaf_words;
  logic                         leaf_last;
  logic                         leaf_take;
  logic                         leaf_accept;
  logic                         noncanonical;
  logic                         node_valid;
  logic [7:0][30:0]             node_words;
  logic [15:0]                  node_user;
  logic                         node_last;
  logic                         node_ready;
  logic                         node_sent;
  logic                         node_root_taken;

  // scheduler, walker and loader
  logic                         occupied;
  logic                         in_flight;
  logic                         admit_open;
  logic                         fetch_first;
  logic                         fetch_second;
  logic                         fill;
  logic                         admit_commit;
  logic [15:0]                  admit_user;
  logic                         finish;
  logic [11:0]                  finish_node;
  logic                         stage_leaf;
  logic                         fill_leaf;
  logic                         fill_node_low;
  logic                         fill_node_high;
  logic                         node_pair;
  logic                         tlast_early;
  logic                         tlast_missing;
  logic                         load_valid;
  logic [15:0][30:0]            load_state;
  logic [7:0][30:0]             half_sum;

  // lane, mixing layer and power units
  logic                         lane_start;
  logic [15:0][30:0]            lane_x;
  logic [30:0]                  lane_y0;
  logic [30:0]                  lane_y1;
  logic                         lane_state_valid;
  logic [15:0][30:0]            lane_state;
  logic                         last_round;
  logic                         mix_out_valid;
  logic [15:0][30:0]            out_state;
  logic                         digest_valid;
  logic [7:0][30:0]             digest;
  logic [7:0][30:0]             bank_half_sum;
  logic [POWER_UNITS-1:0]       power_start;
  logic [1:0]                   power_start_thread;
  logic [1:0]                   power_read_thread;
  logic [POWER_UNITS-1:0][30:0] power_y0;
  logic [POWER_UNITS-1:0][30:0] power_y1;
  logic [POWER_UNITS-1:0][3:0]  thread_busy;

  // memories
  logic                         bank0_ce;
  logic                         bank0_we;
  logic [5:0]                   bank0_addr;
  logic [255:0]                 bank0_wdata;
  logic [255:0]                 bank0_rdata;
  logic                         bank1_ce;
  logic                         bank1_we;
  logic [5:0]                   bank1_addr;
  logic [255:0]                 bank1_wdata;
  logic [255:0]                 bank1_rdata;
  logic [1:0]                   buffer_ce;
  logic [1:0]                   buffer_we;
  logic [1:0][7:0]              buffer_addr;
  logic [255:0]                 buffer_wdata;
  logic [1:0][255:0]            buffer_rdata;

  mtb_clock_reset u_clock_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .clk_lite_phase (clk_lite_phase),
    .test_mode      (test_mode),
    .clk_lite       (clk_lite),
    .core_reset     (core_reset),
    .lite_reset     (lite_reset)
  );

  mtb_axil_regs u_axil_regs (
    .clk_lite         (clk_lite),
    .reset            (lite_reset),
    .scan_en          (scan_en),
    .awaddr           (s_axil_awaddr),
    .awprot           (s_axil_awprot),
    .awvalid          (s_axil_awvalid),
    .awready          (s_axil_awready),
    .wdata            (s_axil_wdata),
    .wstrb            (s_axil_wstrb),
    .wvalid           (s_axil_wvalid),
    .wready           (s_axil_wready),
    .bresp            (s_axil_bresp),
    .bvalid           (s_axil_bvalid),
    .bready           (s_axil_bready),
    .araddr           (s_axil_araddr),
    .arprot           (s_axil_arprot),
    .arvalid          (s_axil_arvalid),
    .arready          (s_axil_arready),
    .rdata            (s_axil_rdata),
    .rresp            (s_axil_rresp),
    .rvalid           (s_axil_rvalid),
    .rready           (s_axil_rready),
    .run              (run),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_error       (core_error),
    .core_read_data   (core_read_data),
    .core_in_reset    (core_reset),
    .run_active       (active),
    .busy             (busy),
    .error_flags      (error_flags),
    .root_count       (root_count),
    .node_count       (node_count)
  );

  mtb_leaf_in u_leaf_in (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .accept        (active & leaf_accept & ~core_reset),
    .s_leaf_tdata  (s_leaf_tdata),
    .s_leaf_tvalid (s_leaf_tvalid),
    .s_leaf_tlast  (s_leaf_tlast),
    .s_leaf_tready (s_leaf_tready),
    .leaf_valid    (leaf_valid),
    .leaf_words    (leaf_words),
    .leaf_last     (leaf_last),
    .leaf_take     (leaf_take),
    .noncanonical  (noncanonical)
  );

  mtb_node_out u_node_out (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .node_valid    (node_valid),
    .node_words    (node_words),
    .node_user     (node_user),
    .node_last     (node_last),
    .node_ready    (node_ready),
    .m_node_tdata  (m_node_tdata),
    .m_node_tuser  (m_node_tuser),
    .m_node_tvalid (m_node_tvalid),
    .m_node_tlast  (m_node_tlast),
    .m_node_tready (m_node_tready),
    .node_sent     (node_sent)
  );

  assign node_root_taken = m_node_tvalid & m_node_tready & m_node_tlast;

  mtb_tree_walker u_tree_walker (
    .clk            (clk),
    .reset          (core_reset),
    .active         (active),
    .leaf_valid     (leaf_valid),
    .leaf_last      (leaf_last),
    .leaf_take      (leaf_take),
    .leaf_accept    (leaf_accept),
    .admit_open     (admit_open),
    .fetch_first    (fetch_first),
    .fetch_second   (fetch_second),
    .fill           (fill),
    .admit_commit   (admit_commit),
    .admit_user     (admit_user),
    .finish         (finish),
    .finish_node    (finish_node),
    .stage_leaf     (stage_leaf),
    .fill_leaf      (fill_leaf),
    .fill_node_low  (fill_node_low),
    .fill_node_high (fill_node_high),
    .node_pair      (node_pair),
    .buffer_ce      (buffer_ce),
    .buffer_we      (buffer_we),
    .buffer_addr    (buffer_addr),
    .tlast_early    (tlast_early),
    .tlast_missing  (tlast_missing)
  );

  mtb_loader u_loader (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .leaf_words     (leaf_words),
    .stage_leaf     (stage_leaf),
    .fill_leaf      (fill_leaf),
    .fill_node_low  (fill_node_low),
    .fill_node_high (fill_node_high),
    .node_pair      (node_pair),
    .buffer_rdata   (buffer_rdata),
    .commit         (admit_commit),
    .load_valid     (load_valid),
    .load_state     (load_state),
    .half_sum       (half_sum)
  );

  mtb_state_store #(
    .POWER_UNITS (POWER_UNITS)
  ) u_state_store (
    .clk                (clk),
    .reset              (core_reset),
    .active             (active),
    .admit_open         (admit_open),
    .fetch_first        (fetch_first),
    .fetch_second       (fetch_second),
    .fill               (fill),
    .admit_commit       (admit_commit),
    .admit_user         (admit_user),
    .finish             (finish),
    .finish_node        (finish_node),
    .const_start        (const_start),
    .const_need         (const_need),
    .const_round        (const_round),
    .lane_start         (lane_start),
    .lane_y0            (lane_y0),
    .lane_y1            (lane_y1),
    .last_round         (last_round),
    .power_start        (power_start),
    .power_start_thread (power_start_thread),
    .power_read_thread  (power_read_thread),
    .power_y0           (power_y0),
    .power_y1           (power_y1),
    .out_state          (out_state),
    .digest             (digest),
    .half_sum           (half_sum),
    .bank0_ce           (bank0_ce),
    .bank0_we           (bank0_we),
    .bank0_addr         (bank0_addr),
    .bank0_wdata        (bank0_wdata),
    .bank1_ce           (bank1_ce),
    .bank1_we           (bank1_we),
    .bank1_addr         (bank1_addr),
    .bank1_wdata        (bank1_wdata),
    .bank1_rdata        (bank1_rdata),
    .node_ready         (node_ready),
    .node_sent          (node_sent),
    .node_valid         (node_valid),
    .node_user          (node_user),
    .node_last          (node_last),
    .occupied           (occupied),
    .in_flight          (in_flight)
  );

  mtb_const_store u_const_store (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .run              (run),
    .occupied         (occupied),
    .in_flight        (in_flight),
    .active           (active),
    .busy             (busy),
    .const_start      (const_start),
    .const_need       (const_need),
    .const_round      (const_round),
    .round_const      (round_const),
    .alpha            (alpha),
    .beta             (beta),
    .memory_ce        (const_ce),
    .memory_we        (const_we),
    .memory_addr      (const_addr),
    .memory_wdata     (const_wdata),
    .memory_rdata     (const_rdata),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_error       (core_error),
    .core_read_data   (core_read_data),
    .tlast_early      (tlast_early),
    .tlast_missing    (tlast_missing),
    .noncanonical     (noncanonical),
    .error_flags      (error_flags),
    .node_sent        (node_sent),
    .node_root        (node_root_taken),
    .root_count       (root_count),
    .node_count       (node_count)
  );

  // state banks feed the lane, the digest half-sums and the node port directly
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      lane_x[w] = bank0_rdata[32*w +: 31];
      lane_x[w + 8] = bank1_rdata[32*w +: 31];
      bank_half_sum[w] = bank0_rdata[32*w +: 31];
      node_words[w] = bank0_rdata[32*w +: 31];
      buffer_wdata[32*w +: 32] = {1'b0, digest[w]};
    end
  end

  mtb_quad_lane u_quad_lane (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .start       (lane_start),
    .x           (lane_x),
    .y0          (lane_y0),
    .y1          (lane_y1),
    .alpha       (alpha),
    .beta        (beta),
    .state_valid (lane_state_valid),
    .state       (lane_state)
  );

  mtb_mix_layer u_mix_layer (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .state_valid  (lane_state_valid),
    .last_round   (last_round),
    .state        (lane_state),
    .load_valid   (load_valid),
    .load_state   (load_state),
    .round_const  (round_const),
    .half_sum     (bank_half_sum),
    .out_valid    (mix_out_valid),
    .out_state    (out_state),
    .digest_valid (digest_valid),
    .digest       (digest)
  );

  for (genvar i = 0; i < POWER_UNITS; i++) begin : g_power
    mtb_power_unit u_power_unit (
      .clk          (clk),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .start        (power_start[i]),
      .start_thread (power_start_thread),
      .start_x0     (out_state[0]),
      .start_x1     (out_state[1]),
      .read_thread  (power_read_thread),
      .result_y0    (power_y0[i]),
      .result_y1    (power_y1[i]),
      .thread_busy  (thread_busy[i])
    );
  end

  // state banks: words 0..7 and 8..15 at the slot; half-sums, then the digest, in bank 0 at
  // 32 + slot, and the node's TUSER in bank 1 at 32 + slot
  mtb_sram_64x256 u_state_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank0_ce),
    .we        (bank0_we),
    .addr      (bank0_addr),
    .wdata     (bank0_wdata),
    .rdata     (bank0_rdata)
  );

  mtb_sram_64x256 u_state_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank1_ce),
    .we        (bank1_we),
    .addr      (bank1_addr),
    .wdata     (bank1_wdata),
    .rdata     (bank1_rdata)
  );

  // level buffers: pair 0 holds odd levels, pair 1 even levels
  mtb_sram_256x128 u_level_buffer_low0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (buffer_ce[0]),
    .we        (buffer_we[0]),
    .addr      (buffer_addr[0]),
    .wdata     (buffer_wdata[127:0]),
    .rdata     (buffer_rdata[0][127:0])
  );

  mtb_sram_256x128 u_level_buffer_high0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (buffer_ce[0]),
    .we        (buffer_we[0]),
    .addr      (buffer_addr[0]),
    .wdata     (buffer_wdata[255:128]),
    .rdata     (buffer_rdata[0][255:128])
  );

  mtb_sram_256x128 u_level_buffer_low1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (buffer_ce[1]),
    .we        (buffer_we[1]),
    .addr      (buffer_addr[1]),
    .wdata     (buffer_wdata[127:0]),
    .rdata     (buffer_rdata[1][127:0])
  );

  mtb_sram_256x128 u_level_buffer_high1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (buffer_ce[1]),
    .we        (buffer_we[1]),
    .addr      (buffer_addr[1]),
    .wdata     (buffer_wdata[255:128]),
    .rdata     (buffer_rdata[1][255:128])
  );

  mtb_sram_256x32 u_const_memory (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (const_ce),
    .we        (const_we),
    .addr      (const_addr),
    .wdata     (const_wdata),
    .rdata     (const_rdata)
  );

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
