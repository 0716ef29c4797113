module mtb_state_store
  import mtb_pkg::*;
#(
  parameter int POWER_UNITS = 3
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         active,

  output logic                         admit_open,
  output logic                         fetch_first,
  output logic                         fetch_second,
  output logic                         fill,
  input  logic                         admit_commit,
  input  logic [15:0]                  admit_user,
  output logic                         finish,
  output logic [11:0]                  finish_node,

  output logic                         const_start,
  output logic                         const_need,
  output logic [3:0]                   const_round,

  output logic                         lane_start,
  output logic [30:0]                  lane_y0,
  output logic [30:0]                  lane_y1,
  output logic                         last_round,

  output logic [POWER_UNITS-1:0]       power_start,
  output logic [1:0]                   power_start_thread,
  output logic [1:0]                   power_read_thread,
  input  logic [POWER_UNITS-1:0][30:0] power_y0,
  input  logic [POWER_UNITS-1:0][30:0] power_y1,

  input  logic [15:0][30:0]            out_state,
  input  logic [7:0][30:0]             digest,
  input  logic [7:0][30:0]             half_sum,

  output logic                         bank0_ce,
  output logic                         bank0_we,
  output logic [5:0]                   bank0_addr,
  output logic [255:0]                 bank0_wdata,
  output logic                         bank1_ce,
  output logic                         bank1_we,
  output logic [5:0]                   bank1_addr,
  output logic [255:0]                 bank1_wdata,
  input  logic [255:0]                 bank1_rdata,

  input  logic                         node_ready,
  input  logic                         node_sent,
  output logic                         node_valid,
  output logic [15:0]                  node_user,
  output logic                         node_last,

  output logic                         occupied,
  output logic                         in_flight
);

  localparam int SLOT_CYCLES = POWER_CHAIN_CYCLES / (THREADS_PER_UNIT * POWER_UNITS);
  localparam int THREADS = THREADS_PER_UNIT * POWER_UNITS;
  localparam int DELAY = LANE_STATE_DELAY;
  localparam logic [3:0] LAST_ROUND = 4'(ROUNDS - 1);

  // Offsets count cycles from the first cycle of the slot in which a channel owns the lane.
  function automatic int phase_of(input int offset);
    return (offset + 4 * SLOT_CYCLES) % SLOT_CYCLES;
  endfunction

  // The ring rotates at the end of phase SLOT_CYCLES-2, so a channel's entry sits at index 0
  // from the cycle of its lane read on, then moves down one index per slot.
  function automatic int index_of(input int offset);
    int stage;
    stage = (offset + 1 + 4 * SLOT_CYCLES) / SLOT_CYCLES - 4;
    return (4 * ROUND_SLOTS - stage) % ROUND_SLOTS;
  endfunction

  // the lane read owns both banks in the last cycle of every slot
  function automatic int skip_lane_read(input int offset);
    return (phase_of(offset) == SLOT_CYCLES - 1) ? offset + 1 : offset;
  endfunction

  // bank access schedule
  localparam int OFFSET_LANE_READ = -1;
  localparam int OFFSET_DECIDE = DELAY - 3;
  localparam int OFFSET_FETCH_FIRST = DELAY - 2;
  localparam int OFFSET_FETCH_SECOND = DELAY - 1;
  localparam int OFFSET_FILL = DELAY;
  localparam int OFFSET_SUM_READ = DELAY + 1;
  localparam int OFFSET_COMMIT = DELAY + 1;
  localparam int OFFSET_USER_CAPTURE = DELAY + 2;
  localparam int OFFSET_FINISH = DELAY + 3;
  localparam int OFFSET_DIGEST_WRITE = OFFSET_FINISH;
  localparam int OFFSET_STATE_WRITE = skip_lane_read(DELAY + 2);
  localparam int OFFSET_LOAD_WRITE = skip_lane_read(DELAY + 4);
  localparam int OFFSET_SUM_WRITE = skip_lane_read(OFFSET_LOAD_WRITE + 1);
  localparam int OFFSET_NODE_READ = skip_lane_read(OFFSET_SUM_WRITE + 1);

  // the constant window of the next slot's channel is set up with the second child fetch,
  // and its first read comes with state_valid
  localparam int OFFSET_CONST_START = OFFSET_FETCH_SECOND;

  localparam int INDEX_LANE = index_of(OFFSET_LANE_READ - 1);
  localparam int INDEX_STATUS = index_of(OFFSET_DECIDE - 1);
  localparam int INDEX_COMMIT = index_of(OFFSET_COMMIT);
  localparam int INDEX_CONST = index_of(OFFSET_CONST_START - 1 - SLOT_CYCLES);

  localparam int READ_THREAD_OFFSET =
    ((OFFSET_FINISH / SLOT_CYCLES - ROUND_SLOTS) % THREADS + THREADS) % THREADS;

  // the half-sum read and the digest write have no slack: the mixing layer takes the half-sums
  // in one cycle and holds its digest for one cycle only
  if (phase_of(OFFSET_SUM_READ) == SLOT_CYCLES - 1 || phase_of(OFFSET_DIGEST_WRITE) == SLOT_CYCLES - 1 ||
      OFFSET_DECIDE < 0 ||
      OFFSET_NODE_READ >= OFFSET_DECIDE - 1 + SLOT_CYCLES) begin : g_unsupported_delay
    $error("lane state delay %0d does not fit the slot schedule", DELAY);
  end

  logic [SLOT_CYCLES-1:0]             phase_q;

  logic [ROUND_SLOTS-1:0]             ring_valid_q;
  logic [ROUND_SLOTS-1:0][4:0]        ring_slot_q;
  logic [ROUND_SLOTS-1:0][3:0]        ring_round_q;
  logic [ROUND_SLOTS-1:0]             ring_valid_next;
  logic [ROUND_SLOTS-1:0][4:0]        ring_slot_next;
  logic [ROUND_SLOTS-1:0][3:0]        ring_round_next;

  logic                               status_valid_q;
  logic                               status_last_q;
  logic [4:0]                         status_slot_q;
  logic                               commit;
  logic                               finishing;
  logic                               continuing;

  logic [5:0]                         alloc_pointer_q;
  logic [5:0]                         finish_pointer_q;
  logic [5:0]                         read_pointer_q;
  logic [5:0]                         release_pointer_q;
  logic                               slot_free_q;
  logic                               admitted_q;
  logic [4:0]                         new_slot_q;

  logic                               lane_read_next;
  logic                               admit_open_next;
  logic                               sum_read_next;
  logic                               user_capture_next;
  logic                               finish_next;
  logic                               power_start_next;
  logic                               state_write_next;
  logic                               load_write_next;
  logic                               digest_write_next;
  logic                               sum_write_next;
  logic                               node_read_next;

  logic                               lane_read_q;
  logic                               lane_start_q;
  logic                               admit_open_q;
  logic                               last_round_q;
  logic                               user_capture_q;
  logic                               finish_q;
  logic                               power_start_q;
  logic                               node_read_q;
  logic                               node_valid_q;
  logic [11:0]                        finish_node_q;

  logic                               const_need_q;
  logic [3:0]                         const_round_q;

  logic [POWER_UNITS-1:0]             start_unit_q;
  logic [1:0]                         start_thread_q;
  logic [POWER_UNITS-1:0]             read_unit_q;
  logic [1:0]                         read_thread_q;

  logic                               bank0_ce_q;
  logic                               bank0_we_q;
  logic [5:0]                         bank_addr_q;
  logic [1:0]                         bank_select_q;
  logic                               bank1_ce_q;
  logic                               bank1_we_q;

  // slot phase
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_q <= SLOT_CYCLES'(1);
    end else begin
      phase_q <= {phase_q[SLOT_CYCLES-2:0], phase_q[SLOT_CYCLES-1]};
    end
  end

  // slot events, one cycle ahead
  assign finishing = status_valid_q & status_last_q;
  assign continuing = status_valid_q & ~status_last_q;

  always_comb begin
    lane_read_next = phase_q[phase_of(OFFSET_LANE_READ - 1)] & ring_valid_q[INDEX_LANE];
    admit_open_next = phase_q[phase_of(OFFSET_DECIDE - 1)] & active & slot_free_q &
                      (~ring_valid_q[INDEX_STATUS] | (ring_round_q[INDEX_STATUS] == LAST_ROUND));
    sum_read_next = phase_q[phase_of(OFFSET_SUM_READ - 1)] & finishing;
    user_capture_next = phase_q[phase_of(OFFSET_USER_CAPTURE - 1)] & finishing;
    finish_next = phase_q[phase_of(OFFSET_FINISH - 1)] & finishing;
    power_start_next = phase_q[phase_of(OFFSET_FINISH - 1)] & (continuing | admitted_q);
    state_write_next = phase_q[phase_of(OFFSET_STATE_WRITE - 1)] & continuing;
    load_write_next = phase_q[phase_of(OFFSET_LOAD_WRITE - 1)] & admitted_q;
    digest_write_next = phase_q[phase_of(OFFSET_DIGEST_WRITE - 1)] & finishing;
    sum_write_next = phase_q[phase_of(OFFSET_SUM_WRITE - 1)] & admitted_q;
    node_read_next = phase_q[phase_of(OFFSET_NODE_READ - 1)] & node_ready &
                     (read_pointer_q != finish_pointer_q);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_read_q <= 1'b0;
      lane_start_q <= 1'b0;
      admit_open_q <= 1'b0;
      last_round_q <= 1'b0;
      user_capture_q <= 1'b0;
      finish_q <= 1'b0;
      power_start_q <= 1'b0;
      node_read_q <= 1'b0;
      node_valid_q <= 1'b0;
    end else begin
      lane_read_q <= lane_read_next;
      lane_start_q <= lane_read_q;
      admit_open_q <= admit_open_next;
      last_round_q <= phase_q[phase_of(OFFSET_FILL - 1)] & finishing;
      user_capture_q <= user_capture_next;
      finish_q <= finish_next;
      power_start_q <= power_start_next;
      node_read_q <= node_read_next;
      node_valid_q <= node_read_q;
    end
  end

  // slot status, taken when the admission is decided
  always_ff @(posedge clk) begin
    if (reset) begin
      status_valid_q <= 1'b0;
      status_last_q <= 1'b0;
      status_slot_q <= '0;
      const_need_q <= 1'b0;
      const_round_q <= '0;
    end else begin
      if (phase_q[phase_of(OFFSET_DECIDE - 1)]) begin
        status_valid_q <= ring_valid_q[INDEX_STATUS];
        status_last_q <= ring_round_q[INDEX_STATUS] == LAST_ROUND;
        status_slot_q <= ring_slot_q[INDEX_STATUS];
      end
      if (phase_q[phase_of(OFFSET_CONST_START - 1)]) begin
        const_need_q <= ring_valid_q[INDEX_CONST] & (ring_round_q[INDEX_CONST] != LAST_ROUND);
        const_round_q <= ring_round_q[INDEX_CONST];
      end
    end
  end

  // channel ring: round update in the commit cycle, rotation once per slot
  always_comb begin
    ring_valid_next = ring_valid_q;
    ring_slot_next = ring_slot_q;
    ring_round_next = ring_round_q;
    if (commit) begin
      if (admit_commit) begin
        ring_valid_next[INDEX_COMMIT] = 1'b1;
        ring_slot_next[INDEX_COMMIT] = alloc_pointer_q[4:0];
        ring_round_next[INDEX_COMMIT] = '0;
      end else if (continuing) begin
        ring_round_next[INDEX_COMMIT] = ring_round_q[INDEX_COMMIT] + 4'd1;
      end else begin
        ring_valid_next[INDEX_COMMIT] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_valid_q <= '0;
      ring_slot_q <= '0;
      ring_round_q <= '0;
    end else if (phase_q[SLOT_CYCLES-2]) begin
      for (int i = 0; i < ROUND_SLOTS; i++) begin
        ring_valid_q[i] <= ring_valid_next[(i + 1) % ROUND_SLOTS];
        ring_slot_q[i] <= ring_slot_next[(i + 1) % ROUND_SLOTS];
        ring_round_q[i] <= ring_round_next[(i + 1) % ROUND_SLOTS];
      end
    end else begin
      ring_valid_q <= ring_valid_next;
      ring_slot_q <= ring_slot_next;
      ring_round_q <= ring_round_next;
    end
  end

  // state slots are taken and given back in one circular order, because every state
  // finishes exactly ROUNDS * ROUND_SLOTS slots after its admission
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_pointer_q <= '0;
      finish_pointer_q <= '0;
      read_pointer_q <= '0;
      release_pointer_q <= '0;
      slot_free_q <= 1'b0;
      admitted_q <= 1'b0;
      new_slot_q <= '0;
    end else begin
      if (commit) begin
        admitted_q <= admit_commit;
        new_slot_q <= alloc_pointer_q[4:0];
      end
      if (commit && admit_commit) begin
        alloc_pointer_q <= alloc_pointer_q + 6'd1;
      end
      if (finish_q) begin
        finish_pointer_q <= finish_pointer_q + 6'd1;
      end
      if (node_read_q) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      if (node_sent) begin
        release_pointer_q <= release_pointer_q + 6'd1;
      end
      slot_free_q <= (alloc_pointer_q[5] == release_pointer_q[5]) ||
                     (alloc_pointer_q[4:0] != release_pointer_q[4:0]);
    end
  end

  assign occupied = alloc_pointer_q != release_pointer_q;
  assign in_flight = alloc_pointer_q != finish_pointer_q;

  // finished node from bank 1: context, level and index within the subtree's half
  always_ff @(posedge clk) begin
    if (reset) begin
      finish_node_q <= '0;
    end else if (user_capture_q) begin
      finish_node_q <= {bank1_rdata[12:8], bank1_rdata[6:0]};
    end
  end

  // power threads: a start in slot n goes to thread n mod THREADS
  always_ff @(posedge clk) begin
    if (reset) begin
      start_unit_q <= POWER_UNITS'(1);
      start_thread_q <= '0;
      read_unit_q <= POWER_UNITS'(1) << (READ_THREAD_OFFSET % POWER_UNITS);
      read_thread_q <= 2'(READ_THREAD_OFFSET / POWER_UNITS);
    end else if (phase_q[SLOT_CYCLES-1]) begin
      start_unit_q <= {start_unit_q[POWER_UNITS-2:0], start_unit_q[POWER_UNITS-1]};
      if (start_unit_q[POWER_UNITS-1]) begin
        start_thread_q <= start_thread_q + 2'd1;
      end
      read_unit_q <= {read_unit_q[POWER_UNITS-2:0], read_unit_q[POWER_UNITS-1]};
      if (read_unit_q[POWER_UNITS-1]) begin
        read_thread_q <= read_thread_q + 2'd1;
      end
    end
  end

  assign power_start = start_unit_q & {POWER_UNITS{power_start_q}};
  assign power_start_thread = start_thread_q;
  assign power_read_thread = read_thread_q;

  always_comb begin
    lane_y0 = '0;
    lane_y1 = '0;
    for (int u = 0; u < POWER_UNITS; u++) begin
      lane_y0 = lane_y0 | (power_y0[u] & {31{read_unit_q[u]}});
      lane_y1 = lane_y1 | (power_y1[u] & {31{read_unit_q[u]}});
    end
  end

  // bank controls
  always_ff @(posedge clk) begin
    if (reset) begin
      bank0_ce_q <= 1'b0;
      bank0_we_q <= 1'b0;
      bank_addr_q <= '0;
      bank_select_q <= '0;
      bank1_ce_q <= 1'b0;
      bank1_we_q <= 1'b0;
    end else begin
      bank0_ce_q <= lane_read_next | sum_read_next | state_write_next | load_write_next |
                    digest_write_next | sum_write_next | node_read_next;
      bank0_we_q <= state_write_next | load_write_next | digest_write_next | sum_write_next;
      bank_select_q <= {sum_write_next, state_write_next | load_write_next};
      bank1_ce_q <= lane_read_next | sum_read_next | state_write_next | load_write_next |
                    sum_write_next | node_read_next;
      bank1_we_q <= state_write_next | load_write_next | sum_write_next;
      case (1'b1)
        lane_read_next: begin
          bank_addr_q <= {1'b0, ring_slot_q[INDEX_LANE]};
        end
        sum_read_next, digest_write_next: begin
          bank_addr_q <= {1'b1, status_slot_q};
        end
        state_write_next: begin
          bank_addr_q <= {1'b0, status_slot_q};
        end
        load_write_next: begin
          bank_addr_q <= {1'b0, new_slot_q};
        end
        sum_write_next: begin
          bank_addr_q <= {1'b1, new_slot_q};
        end
        node_read_next: begin
          bank_addr_q <= {1'b1, read_pointer_q[4:0]};
        end
        default: begin
          bank_addr_q <= bank_addr_q;
        end
      endcase
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      bank0_wdata[32*w +: 32] = {1'b0, (out_state[w] & {31{bank_select_q[0]}}) |
                                       (digest[w] & {31{finish_q}}) |
                                       (half_sum[w] & {31{bank_select_q[1]}})};
      bank1_wdata[32*w +: 32] = {1'b0, out_state[w + 8] & {31{bank_select_q[0]}}};
    end
    bank1_wdata[15:0] = bank1_wdata[15:0] | (admit_user & {16{bank_select_q[1]}});
  end

  assign bank0_ce = bank0_ce_q;
  assign bank0_we = bank0_we_q;
  assign bank0_addr = bank_addr_q;
  assign bank1_ce = bank1_ce_q;
  assign bank1_we = bank1_we_q;
  assign bank1_addr = bank_addr_q;

  // slot strobes
  assign admit_open = admit_open_q;
  // the one-hot phase already carries the strobes that need no slot status
  assign fetch_first = phase_q[phase_of(OFFSET_FETCH_FIRST)];
  assign fetch_second = phase_q[phase_of(OFFSET_FETCH_SECOND)];
  assign fill = phase_q[phase_of(OFFSET_FILL)];
  assign commit = phase_q[phase_of(OFFSET_COMMIT)];
  assign const_start = phase_q[phase_of(OFFSET_CONST_START)];
  assign finish = finish_q;
  assign finish_node = finish_node_q;
  assign const_need = const_need_q;
  assign const_round = const_round_q;
  assign lane_start = lane_start_q;
  assign last_round = last_round_q;

  // node port
  assign node_valid = node_valid_q;
  assign node_user = bank1_rdata[15:0];
  assign node_last = bank1_rdata[11:8] == 4'd8;

endmodule
