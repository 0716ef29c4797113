module mtb_const_store
  import mtb_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              run,
  input  logic              occupied,
  input  logic              in_flight,
  output logic              active,
  output logic              busy,

  input  logic              const_start,
  input  logic              const_need,
  input  logic [3:0]        const_round,
  output logic [15:0][30:0] round_const,
  output logic [30:0]       alpha,
  output logic [30:0]       beta,

  output logic              memory_ce,
  output logic              memory_we,
  output logic [7:0]        memory_addr,
  output logic [31:0]       memory_wdata,
  input  logic [31:0]       memory_rdata,

  input  logic              core_request,
  input  logic              core_write,
  input  logic [8:0]        core_address,
  input  logic [31:0]       core_write_data,
  output logic              core_acknowledge,
  output logic              core_error,
  output logic [31:0]       core_read_data,

  input  logic              tlast_early,
  input  logic              tlast_missing,
  input  logic              noncanonical,
  output logic [2:0]        error_flags,
  input  logic              node_sent,
  input  logic              node_root,
  output logic [31:0]       root_count,
  output logic [31:0]       node_count
);

  typedef enum logic [1:0] {
    ENGINE_STOPPED,
    ENGINE_PRELOAD,
    ENGINE_ACTIVE
  } engine_state_t;

  localparam logic [4:0] PRELOAD_LAST = 5'd19;

  engine_state_t     engine_q;
  logic              run_q;
  logic [4:0]        preload_count_q;
  logic              preload_capture_q;
  logic [4:0]        preload_word_q;
  logic              preload_read;

  logic              window_read_q;
  logic [3:0]        window_word_q;
  logic [3:0]        window_round_q;
  logic              window_capture_q;
  logic [3:0]        capture_word_q;
  logic              window_end;

  logic              preload_clk;
  logic              staging_clk;
  logic [9:0][30:0]  low_word_q;
  logic [9:0][30:0]  high_word_q;
  logic [15:2][30:0] staging_q;
  logic [1:0][30:0]  first_words_q;
  logic [30:0]       round_low_word;
  logic [30:0]       round_high_word;

  logic              access_read;
  logic              access_write;
  logic              port_free;
  logic              acknowledge_q;
  logic              read_pending_q;
  logic [31:0]       read_data_q;
  logic              error_clear;

  logic [2:0]        error_flags_q;
  logic              root_taken_q;
  logic [31:0]       root_count_q;
  logic [31:0]       node_count_q;

  // engine start, preload of alpha, beta and words 0 and 1 of c_0..c_8
  always_ff @(posedge clk) begin
    if (reset) begin
      run_q <= 1'b0;
      engine_q <= ENGINE_STOPPED;
      preload_count_q <= '0;
    end else begin
      run_q <= run;
      case (engine_q)
        ENGINE_STOPPED: begin
          preload_count_q <= '0;
          if (run_q && !in_flight) begin
            engine_q <= ENGINE_PRELOAD;
          end
        end
        ENGINE_PRELOAD: begin
          preload_count_q <= preload_count_q + 5'd1;
          if (preload_capture_q && preload_word_q == PRELOAD_LAST) begin
            engine_q <= run_q ? ENGINE_ACTIVE : ENGINE_STOPPED;
          end
        end
        default: begin
          preload_count_q <= '0;
          if (!run_q) begin
            engine_q <= ENGINE_STOPPED;
          end
        end
      endcase
    end
  end

  assign preload_read = (engine_q == ENGINE_PRELOAD) && (preload_count_q <= PRELOAD_LAST);

  always_ff @(posedge clk) begin
    if (reset) begin
      preload_capture_q <= 1'b0;
      preload_word_q <= '0;
    end else begin
      preload_capture_q <= preload_read;
      preload_word_q <= preload_count_q;
    end
  end

  // alpha and beta sit where word 0 and 1 of a tenth constant would be
  mtb_clock_gate u_preload_gate (
    .clk         (clk),
    .enable      (preload_capture_q | reset),
    .test_enable (scan_en),
    .gated_clk   (preload_clk)
  );

  always_ff @(posedge preload_clk) begin
    if (preload_capture_q) begin
      if (preload_word_q[0]) begin
        high_word_q[preload_word_q[4:1]] <= memory_rdata[30:0];
      end else begin
        low_word_q[preload_word_q[4:1]] <= memory_rdata[30:0];
      end
    end
  end

  assign alpha = low_word_q[9];
  assign beta = high_word_q[9];

  // round-constant window: words 2..15 for the next slot's state, one read a cycle
  assign window_end = window_word_q == 4'd15;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_read_q <= 1'b0;
      window_word_q <= '0;
      window_round_q <= '0;
      window_capture_q <= 1'b0;
      capture_word_q <= '0;
    end else begin
      if (const_start) begin
        window_read_q <= const_need;
        window_word_q <= 4'd2;
        window_round_q <= const_round;
      end else begin
        if (window_end) begin
          window_read_q <= 1'b0;
        end
        window_word_q <= window_word_q + 4'd1;
      end
      window_capture_q <= window_read_q;
      capture_word_q <= window_word_q;
    end
  end

  mtb_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (window_capture_q | window_read_q | reset),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  // The round index is four bits wide and the preloaded words stop at index 9, so the select is written
  // out over the ten entries and gives zero above them instead of an unknown.
  always_comb begin
    round_low_word = '0;
    round_high_word = '0;
    for (int round = 0; round < 10; round++) begin
      if (window_round_q == 4'(round)) begin
        round_low_word = low_word_q[round];
        round_high_word = high_word_q[round];
      end
    end
  end

  always_ff @(posedge staging_clk) begin
    if (window_capture_q) begin
      staging_q[capture_word_q] <= memory_rdata[30:0];
    end
    if (window_read_q && window_end) begin
      first_words_q[0] <= round_low_word;
      first_words_q[1] <= round_high_word;
    end
  end

  assign round_const = {staging_q, first_words_q};

  // register-file accesses use the port only when the engine leaves it free
  assign port_free = ~window_read_q & ~preload_read;
  assign access_read = core_request & ~acknowledge_q & ~read_pending_q & ~core_write &
                       ~core_address[8] & port_free;
  assign access_write = core_request & ~acknowledge_q & ~read_pending_q & core_write &
                        ~core_address[8] & port_free;
  assign error_clear = core_request & ~acknowledge_q & ~read_pending_q & core_write &
                       core_address[8];

  always_comb begin
    memory_ce = window_read_q | preload_read | access_read | access_write;
    memory_we = access_write;
    memory_wdata = core_write_data;
    if (window_read_q) begin
      memory_addr = {window_round_q, window_word_q};
    end else if (preload_read) begin
      memory_addr = {preload_count_q[4:1], 3'b000, preload_count_q[0]};
    end else begin
      memory_addr = core_address[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_q <= 1'b0;
      read_pending_q <= 1'b0;
      read_data_q <= '0;
    end else begin
      read_pending_q <= access_read;
      if (read_pending_q) begin
        read_data_q <= memory_rdata;
      end else if (core_request && !acknowledge_q && core_address[8]) begin
        read_data_q <= '0;
      end
      if (read_pending_q || access_write || (core_request && !acknowledge_q && core_address[8])) begin
        acknowledge_q <= 1'b1;
      end else if (!core_request) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  assign core_acknowledge = acknowledge_q;
  assign core_error = 1'b0;
  assign core_read_data = read_data_q;

  // sticky errors, cleared by writing ones
  always_ff @(posedge clk) begin
    if (reset) begin
      error_flags_q <= '0;
    end else begin
      error_flags_q <= (error_flags_q & ~(core_write_data[2:0] & {3{error_clear}})) |
                       {noncanonical, tlast_missing, tlast_early};
    end
  end

  assign error_flags = error_flags_q;

  // node and root counters; node_sent follows the transfer by one cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      root_taken_q <= 1'b0;
      root_count_q <= '0;
      node_count_q <= '0;
    end else begin
      root_taken_q <= node_root;
      if (node_sent) begin
        node_count_q <= node_count_q + 32'd1;
      end
      if (root_taken_q) begin
        root_count_q <= root_count_q + 32'd1;
      end
    end
  end

  assign root_count = root_count_q;
  assign node_count = node_count_q;

  assign active = engine_q == ENGINE_ACTIVE;
  assign busy = (engine_q == ENGINE_PRELOAD) | occupied;

endmodule
