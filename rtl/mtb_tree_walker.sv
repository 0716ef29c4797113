module mtb_tree_walker
  import mtb_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            active,

  input  logic            leaf_valid,
  input  logic            leaf_last,
  output logic            leaf_take,
  output logic            leaf_accept,

  input  logic            admit_open,
  input  logic            fetch_first,
  input  logic            fetch_second,
  input  logic            fill,
  output logic            admit_commit,
  output logic [15:0]     admit_user,
  input  logic            finish,
  input  logic [11:0]     finish_node,

  output logic            stage_leaf,
  output logic            fill_leaf,
  output logic            fill_node_low,
  output logic            fill_node_high,
  output logic            node_pair,

  output logic [1:0]      buffer_ce,
  output logic [1:0]      buffer_we,
  output logic [1:0][7:0] buffer_addr,

  output logic            tlast_early,
  output logic            tlast_missing
);

  localparam int LEVELS = 8;

  // subtree contexts, indexed by subtree number mod 2
  logic [1:0]                  allocated_q;
  logic [1:0]                  aborted_q;
  logic [1:0][3:0]             number_q;
  logic [1:0][3:0]             inflight_q;
  logic                        older_q;
  logic [3:0]                  next_number_q;

  logic [1:0][LEVELS-1:0][7:0] admitted_count;
  logic [1:0][LEVELS-1:0][7:0] finished_count;
  logic [1:0][LEVELS-1:0]      ready;
  logic [1:0][LEVELS-1:0]      ready_q;

  // leaf framing
  logic                        receiving_q;
  logic                        receiving_context_q;
  logic [7:0]                  leaf_count_q;
  logic                        staged_q;
  logic                        dropping_q;
  logic                        pair_ready;
  logic                        freeze;
  logic                        beat_take;
  logic                        beat_stage;
  logic                        beat_abort;
  logic                        pair_commit;
  logic                        subtree_end;
  logic                        abort_early;
  logic                        abort_missing;
  logic                        allocate;
  logic [1:0]                  release_context;

  // selection
  logic [2*LEVELS-1:0]         ordered;
  logic                        pick_valid_q;
  logic                        pick_context_q;
  logic [2:0]                  pick_level_q;
  logic                        best_valid_q;
  logic                        best_context_q;
  logic [2:0]                  best_level_q;
  logic [7:0]                  best_index_q;
  logic [3:0]                  best_number_q;

  // admission
  logic                        admit_valid_q;
  logic                        admit_context_q;
  logic [2:0]                  admit_level_q;
  logic [7:0]                  admit_index_q;
  logic [3:0]                  admit_number_q;
  logic                        admit_leaf;
  logic                        commit_next;
  logic                        commit_q;
  logic                        fill_node_low_q;
  logic                        fill_node_high_q;
  logic                        buffer_read;
  logic                        buffer_write;
  logic                        read_pair;
  logic                        write_pair;
  logic [7:0]                  read_address;
  logic [7:0]                  write_address;
  logic                        finish_context;
  logic [3:0]                  finish_level;

  logic                        tlast_early_q;
  logic                        tlast_missing_q;

  assign admit_leaf = admit_level_q == 3'd0;
  assign finish_context = finish_node[11];
  assign finish_level = finish_node[10:7];

  // level counters; level l holds 2^(8-l) nodes
  for (genvar c = 0; c < 2; c++) begin : g_context
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int WIDTH = LEVELS - l;
      logic [WIDTH-1:0] admitted_q;

      always_ff @(posedge clk) begin
        if (reset || (allocate && next_number_q[0] == c)) begin
          admitted_q <= '0;
        end else if (commit_q && admit_context_q == c && admit_level_q == l) begin
          admitted_q <= admitted_q + WIDTH'(1);
        end
      end

      assign admitted_count[c][l] = 8'(admitted_q);

      if (l < LEVELS - 1) begin : g_finished
        logic [WIDTH-1:0] finished_q;

        always_ff @(posedge clk) begin
          if (reset || (allocate && next_number_q[0] == c)) begin
            finished_q <= '0;
          end else if (finish && finish_context == c && finish_level == 4'(l + 1)) begin
            finished_q <= finished_q + WIDTH'(1);
          end
        end

        assign finished_count[c][l] = 8'(finished_q);
      end else begin : g_root
        assign finished_count[c][l] = '0;
      end
    end
  end

  // readiness: a level-l node k needs level l-1 nodes 2k and 2k+1
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ready[c][0] = pair_ready & (receiving_context_q == 1'(c));
      for (int l = 1; l < LEVELS; l++) begin
        ready[c][l] = allocated_q[c] & ~aborted_q[c] &
                      ((finished_count[c][l-1] >> 1) > admitted_count[c][l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= '0;
    end else begin
      ready_q <= ready;
    end
  end

  // older subtree first, then by level
  assign ordered = older_q ? {ready_q[0], ready_q[1]} : {ready_q[1], ready_q[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid_q <= 1'b0;
      pick_context_q <= 1'b0;
      pick_level_q <= '0;
    end else begin
      pick_valid_q <= |ordered;
      pick_context_q <= older_q;
      pick_level_q <= '0;
      for (int i = 2 * LEVELS - 1; i >= 0; i--) begin
        if (ordered[i]) begin
          pick_context_q <= older_q ^ (i >= LEVELS);
          pick_level_q <= 3'(i % LEVELS);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      best_valid_q <= 1'b0;
      best_context_q <= 1'b0;
      best_level_q <= '0;
      best_index_q <= '0;
      best_number_q <= '0;
    end else begin
      best_valid_q <= pick_valid_q;
      best_context_q <= pick_context_q;
      best_level_q <= pick_level_q;
      best_index_q <= admitted_count[pick_context_q][pick_level_q];
      best_number_q <= number_q[pick_context_q];
    end
  end

  // admission, decided one cycle before the children are fetched
  always_ff @(posedge clk) begin
    if (reset) begin
      admit_valid_q <= 1'b0;
      admit_context_q <= 1'b0;
      admit_level_q <= '0;
      admit_index_q <= '0;
      admit_number_q <= '0;
      commit_q <= 1'b0;
      fill_node_low_q <= 1'b0;
      fill_node_high_q <= 1'b0;
    end else begin
      if (admit_open) begin
        admit_valid_q <= best_valid_q;
        admit_context_q <= best_context_q;
        admit_level_q <= best_level_q;
        admit_index_q <= best_index_q;
        admit_number_q <= best_number_q;
      end else if (fill) begin
        admit_valid_q <= 1'b0;
      end
      commit_q <= commit_next;
      fill_node_low_q <= fetch_first & admit_valid_q & ~admit_leaf;
      fill_node_high_q <= fetch_second & admit_valid_q & ~admit_leaf;
    end
  end

  assign commit_next = fill & admit_valid_q & active & allocated_q[admit_context_q] &
                       ~aborted_q[admit_context_q] & (number_q[admit_context_q] == admit_number_q);
  assign admit_commit = commit_q;
  assign admit_user = {admit_number_q, 4'(admit_level_q) + 4'd1, admit_index_q};

  // level buffers: level l of subtree n at pair (l odd ? 0 : 1), address (n mod 2)*128 + index
  assign buffer_read = (fetch_first | fetch_second) & admit_valid_q & ~admit_leaf;
  assign buffer_write = finish & (finish_level != 4'd8);
  assign read_pair = ~admit_level_q[0];
  assign write_pair = ~finish_level[0];
  assign read_address = {admit_context_q, admit_index_q[5:0], fetch_second};
  assign write_address = {finish_context, finish_node[6:0]};

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      buffer_ce[p] = (buffer_read & (read_pair == 1'(p))) |
                     (buffer_write & (write_pair == 1'(p)));
      buffer_we[p] = buffer_write & (write_pair == 1'(p));
      buffer_addr[p] = buffer_read ? read_address : write_address;
    end
  end

  // loader control
  assign node_pair = read_pair;
  assign fill_node_low = fill_node_low_q;
  assign fill_node_high = fill_node_high_q;
  assign fill_leaf = fill & admit_valid_q & admit_leaf;

  // leaf framing; beats wait while an admission is being filled and committed
  assign freeze = fill | commit_q;
  assign pair_ready = receiving_q & staged_q & leaf_valid;

  always_comb begin
    beat_take = 1'b0;
    beat_stage = 1'b0;
    beat_abort = 1'b0;
    if (leaf_valid && !freeze) begin
      if (dropping_q) begin
        beat_take = 1'b1;
      end else if (receiving_q && !leaf_count_q[0]) begin
        if (leaf_last) begin
          beat_take = 1'b1;
          beat_abort = 1'b1;
        end else if (!staged_q) begin
          beat_take = 1'b1;
          beat_stage = 1'b1;
        end
      end
    end
  end

  // the beat that closes a pair is checked when the pair is admitted, so a pair closed by a
  // wrong TLAST is still compressed
  assign pair_commit = commit_q & admit_leaf;
  assign subtree_end = pair_commit & leaf_last & (leaf_count_q == 8'd255);
  assign abort_early = beat_abort | (pair_commit & leaf_last & (leaf_count_q != 8'd255));
  assign abort_missing = pair_commit & ~leaf_last & (leaf_count_q == 8'd255);

  assign leaf_take = beat_take | pair_commit;
  assign stage_leaf = beat_stage;
  assign allocate = ~receiving_q & ~dropping_q & ~allocated_q[next_number_q[0]];
  assign leaf_accept = receiving_q | dropping_q | ~allocated_q[next_number_q[0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      receiving_q <= 1'b0;
      receiving_context_q <= 1'b0;
      leaf_count_q <= '0;
      staged_q <= 1'b0;
      dropping_q <= 1'b0;
      next_number_q <= '0;
    end else begin
      if (allocate) begin
        receiving_q <= 1'b1;
        receiving_context_q <= next_number_q[0];
        leaf_count_q <= '0;
        next_number_q <= next_number_q + 4'd1;
      end
      if (beat_stage) begin
        staged_q <= 1'b1;
        leaf_count_q <= leaf_count_q + 8'd1;
      end
      if (pair_commit) begin
        staged_q <= 1'b0;
        leaf_count_q <= leaf_count_q + 8'd1;
      end
      if (subtree_end || abort_early || abort_missing) begin
        receiving_q <= 1'b0;
        staged_q <= 1'b0;
        leaf_count_q <= '0;
      end
      if (abort_missing) begin
        dropping_q <= 1'b1;
      end else if (dropping_q && beat_take && leaf_last) begin
        dropping_q <= 1'b0;
      end
    end
  end

  // context life: allocated with the first free half, released by its root or,
  // once aborted, by its last admitted compression
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      release_context[c] = allocated_q[c] &
                           ((finish & (finish_context == 1'(c)) & (finish_level == 4'd8)) |
                            (aborted_q[c] & (inflight_q[c] == 4'd0)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated_q <= '0;
      aborted_q <= '0;
      number_q <= '0;
      inflight_q <= '0;
      older_q <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (allocate && next_number_q[0] == 1'(c)) begin
          allocated_q[c] <= 1'b1;
          aborted_q[c] <= 1'b0;
          number_q[c] <= next_number_q;
          inflight_q[c] <= '0;
        end else begin
          if (release_context[c]) begin
            allocated_q[c] <= 1'b0;
          end
          if ((abort_early || abort_missing) && receiving_context_q == 1'(c)) begin
            aborted_q[c] <= 1'b1;
          end
          inflight_q[c] <= inflight_q[c] +
                           4'(commit_q && admit_context_q == 1'(c)) -
                           4'(finish && finish_context == 1'(c));
        end
      end
      if (allocate) begin
        older_q <= (allocated_q[~next_number_q[0]] && !release_context[~next_number_q[0]]) ?
                   ~next_number_q[0] : next_number_q[0];
      end else if (release_context[older_q]) begin
        older_q <= ~older_q;
      end
    end
  end

  // framing errors
  always_ff @(posedge clk) begin
    if (reset) begin
      tlast_early_q <= 1'b0;
      tlast_missing_q <= 1'b0;
    end else begin
      tlast_early_q <= abort_early;
      tlast_missing_q <= abort_missing;
    end
  end

  assign tlast_early = tlast_early_q;
  assign tlast_missing = tlast_missing_q;

endmodule
