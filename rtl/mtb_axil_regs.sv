module mtb_axil_regs (
  input  logic        clk_lite,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [11:0] awaddr,
  input  logic [2:0]  awprot,
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [11:0] araddr,
  input  logic [2:0]  arprot,
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,
  output logic        run,
  output logic        core_request,
  output logic        core_write,
  output logic [8:0]  core_address,
  output logic [31:0] core_write_data,
  input  logic        core_acknowledge,
  input  logic        core_error,
  input  logic [31:0] core_read_data,
  input  logic        core_in_reset,
  input  logic        run_active,
  input  logic        busy,
  input  logic [2:0]  error_flags,
  input  logic [31:0] root_count,
  input  logic [31:0] node_count
);

  localparam logic [31:0] ID_VALUE = 32'h4D54_4231;

  // word offsets
  localparam logic [9:0] OFFSET_ID = 10'h000;
  localparam logic [9:0] OFFSET_CONTROL = 10'h001;
  localparam logic [9:0] OFFSET_STATUS = 10'h002;
  localparam logic [9:0] OFFSET_ERROR = 10'h003;
  localparam logic [9:0] OFFSET_ROOTS = 10'h004;
  localparam logic [9:0] OFFSET_NODES = 10'h005;

  localparam logic [8:0] CORE_ERROR_CLEAR = 9'h100;

  logic gated_clk;
  logic clock_enable;

  logic run_q;
  logic awready_q;
  logic arready_q;
  logic bvalid_q;
  logic bresp_error_q;
  logic rvalid_q;
  logic rresp_error_q;
  logic [31:0] rdata_q;
  logic core_request_q;
  logic core_write_q;
  logic [8:0] core_address_q;
  logic [31:0] core_write_data_q;

  // clock gate
  assign clock_enable = awvalid | wvalid | arvalid | bvalid_q | rvalid_q | core_request_q | core_acknowledge | reset;

  mtb_clock_gate u_clock_gate (
    .clk(clk_lite),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // ready and valid outputs
  // each is forced low while reset is high, because the register itself clears only one edge after reset rises
  assign awready = awready_q & ~reset;
  assign wready = awready_q & ~reset;
  assign arready = arready_q & ~reset;
  assign bvalid = bvalid_q & ~reset;
  assign bresp = {bresp_error_q, 1'b0};
  assign rvalid = rvalid_q & ~reset;
  assign rresp = {rresp_error_q, 1'b0};
  assign rdata = rdata_q;

  assign run = run_q;
  assign core_request = core_request_q;
  assign core_write = core_write_q;
  assign core_address = core_address_q;
  assign core_write_data = core_write_data_q;

  // arbitration, one transaction at a time, write before read
  logic idle;
  logic write_start;
  logic read_start;
  logic write_fire;
  logic read_fire;

  assign idle = ~awready_q & ~arready_q & ~bvalid_q & ~rvalid_q & ~core_request_q & ~core_acknowledge;
  assign write_start = idle & awvalid & wvalid;
  assign read_start = idle & arvalid & ~(awvalid & wvalid);
  assign write_fire = awready & awvalid & wvalid;
  assign read_fire = arready & arvalid;

  // write decode
  logic [9:0] write_offset;
  logic write_const;
  logic write_mapped;
  logic const_blocked;
  logic const_write_bad;

  assign write_offset = awaddr[11:2];
  assign write_const = awaddr[11:10] == 2'b01;
  assign write_mapped = write_offset <= OFFSET_NODES;
  assign const_blocked = run_q | busy | core_in_reset;
  assign const_write_bad = (wstrb != 4'b1111) | (wdata >= 32'h7FFF_FFFF);

  logic write_to_core;
  logic write_error;

  always_comb begin
    write_to_core = 1'b0;
    write_error = 1'b0;
    if (write_const) begin
      write_error = const_blocked | const_write_bad;
      write_to_core = ~write_error;
    end else if (!write_mapped) begin
      write_error = 1'b1;
    end else if (write_offset == OFFSET_ERROR) begin
      write_error = core_in_reset;
      write_to_core = ~core_in_reset;
    end
  end

  // read decode
  logic [9:0] read_offset;
  logic read_const;
  logic read_to_core;
  logic read_error;
  logic [31:0] read_value;

  assign read_offset = araddr[11:2];
  assign read_const = araddr[11:10] == 2'b01;

  always_comb begin
    read_to_core = 1'b0;
    read_error = 1'b0;
    read_value = '0;
    if (read_const) begin
      read_error = const_blocked;
      read_to_core = ~const_blocked;
    end else begin
      case (read_offset)
        OFFSET_ID: read_value = ID_VALUE;
        OFFSET_CONTROL: read_value = {31'd0, run_q};
        OFFSET_STATUS: read_value = {29'd0, core_in_reset, run_active, busy};
        OFFSET_ERROR: read_value = {29'd0, error_flags};
        OFFSET_ROOTS: read_value = root_count;
        OFFSET_NODES: read_value = node_count;
        default: read_error = 1'b1;
      endcase
    end
  end

  // address and data handshakes
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      awready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= write_start;
      arready_q <= read_start;
    end
  end

  // control register
  always_ff @(posedge gated_clk) begin
    if (reset)
      run_q <= 1'b0;
    else if (write_fire && !write_const && write_offset == OFFSET_CONTROL && wstrb[0])
      run_q <= wdata[0];
  end

  // core handshake
  // a core reset ends an open request with an error at once, as the core raises no acknowledge while in reset
  logic core_done;
  logic core_failed;

  assign core_done = core_request_q & (core_acknowledge | core_in_reset);
  assign core_failed = core_in_reset | core_error;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      core_request_q <= 1'b0;
    end else if (write_fire && write_to_core) begin
      core_request_q <= 1'b1;
    end else if (read_fire && read_to_core) begin
      core_request_q <= 1'b1;
    end else if (core_done) begin
      core_request_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_fire) begin
      core_write_q <= 1'b1;
      core_address_q <= write_const ? {1'b0, awaddr[9:2]} : CORE_ERROR_CLEAR;
      core_write_data_q <= write_const ? wdata : {24'd0, wdata[7:0] & {8{wstrb[0]}}};
    end else if (read_fire) begin
      core_write_q <= 1'b0;
      core_address_q <= {1'b0, araddr[9:2]};
      core_write_data_q <= '0;
    end
  end

  // write response
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      bvalid_q <= 1'b0;
    end else if (write_fire && !write_to_core) begin
      bvalid_q <= 1'b1;
    end else if (core_done && core_write_q) begin
      bvalid_q <= 1'b1;
    end else if (bready) begin
      bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset)
      bresp_error_q <= 1'b0;
    else if (write_fire && !write_to_core)
      bresp_error_q <= write_error;
    else if (core_done && core_write_q)
      bresp_error_q <= core_failed;
  end

  // read response
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      rvalid_q <= 1'b0;
    end else if (read_fire && !read_to_core) begin
      rvalid_q <= 1'b1;
    end else if (core_done && !core_write_q) begin
      rvalid_q <= 1'b1;
    end else if (rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset)
      rresp_error_q <= 1'b0;
    else if (read_fire && !read_to_core)
      rresp_error_q <= read_error;
    else if (core_done && !core_write_q)
      rresp_error_q <= core_failed;
  end

  always_ff @(posedge gated_clk) begin
    if (read_fire && !read_to_core) begin
      rdata_q <= read_value;
    end else if (core_done && !core_write_q) begin
      rdata_q <= core_failed ? 32'd0 : core_read_data;
    end
  end

endmodule
