// ============================================================================
// bucketing_unit.sv : header decode, length bins, store allocation, barrier
// ============================================================================

module bucketing_unit
  import sbe_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  // ---------------------------------------------------------------- input head
  input  logic                                    head_valid,
  input  logic [127:0]                            head_data,
  output logic                                    head_take,

  // ---------------------------------------------------------------- bin store writes
  output logic [BEATS_PER_ROW-1:0]                store_write,
  output logic [7:0]                              store_write_address,

  // ---------------------------------------------------------------- load forwarding
  output logic                                    forward_valid,
  output logic                                    forward_header,
  output logic [1:0]                              forward_tile,
  output logic [127:0]                            forward_data,

  // ---------------------------------------------------------------- slot table
  output logic [TILES-1:0][SLOTS-1:0][GROUPS-1:0] slot_serves,

  // ---------------------------------------------------------------- bins
  output logic [BINS-1:0]                         bin_full,
  output logic [BINS-1:0]                         bin_partial,
  input  logic [3:0]                              dispatch_bin,
  output logic [2:0]                              bin_ready_count,
  input  logic                                    pop_valid,
  output logic [15:0]                             pop_id,
  output logic [4:0]                              pop_length,
  output logic [5:0]                              pop_chunk,
  input  logic [5:0]                              link_chunk,
  output logic [5:0]                              link_next,
  input  logic                                    free_valid,
  input  logic [5:0]                              free_chunk,
  input  logic [GROUPS-1:0]                       group_can_dispatch,
  input  logic                                    engine_quiet,

  // ---------------------------------------------------------------- error results
  output logic                                    error_push,
  output logic [15:0]                             error_id,
  input  logic                                    error_room
);

  localparam int SEGMENT_CHUNKS = MAX_ROWS / CHUNK_ROWS;

  typedef enum logic [1:0] {
    STATE_HEADER,
    STATE_ROWS,
    STATE_DROP,
    STATE_LOAD
  } state_t;

  // ---------------------------------------------------------------- header fields
  logic [3:0]  packet_type;
  logic [4:0]  length;
  logic [1:0]  group;
  logic [1:0]  tile;
  logic        slot;
  logic [15:0] segment_id;
  logic [4:0]  new_threshold [3];

  assign packet_type      = head_data[HEADER_TYPE_LSB +: 4];
  assign length           = head_data[HEADER_LENGTH_LSB +: 5];
  assign group            = head_data[HEADER_GROUP_LSB +: 2];
  assign tile             = head_data[HEADER_TILE_LSB +: 2];
  assign slot             = head_data[HEADER_SLOT_BIT];
  assign segment_id       = head_data[HEADER_ID_LSB +: 16];
  assign new_threshold[0] = head_data[HEADER_THRESHOLD_LSB +: 5];
  assign new_threshold[1] = head_data[HEADER_THRESHOLD_LSB + 8 +: 5];
  assign new_threshold[2] = head_data[HEADER_THRESHOLD_LSB + 16 +: 5];

  // ---------------------------------------------------------------- state
  state_t      state;
  logic [4:0]  rows_left;
  logic [1:0]  beat;
  logic [1:0]  row_in_chunk;
  logic [5:0]  write_chunk;
  logic [3:0]  writing_bin;
  logic [8:0]  load_left;
  logic [1:0]  load_tile;

  logic [4:0]  threshold [GROUPS][3];
  logic [1:0]  weight_group [TILES][SLOTS];
  logic [1:0]  scale_group [TILES][SLOTS];
  logic        weight_valid [TILES][SLOTS];
  logic        scale_valid [TILES][SLOTS];
  logic [GROUPS-1:0] group_served;

  logic [DESCRIPTORS-1:0]  descriptor_used;
  logic [5:0]              next_descriptor;
  logic [6:0]              descriptor_free;
  logic [15:0]             descriptor_id [DESCRIPTORS];
  logic [4:0]              descriptor_length [DESCRIPTORS];
  logic [5:0]              descriptor_chunk [DESCRIPTORS];
  logic [5:0]              descriptor_next [DESCRIPTORS];
  logic [DESCRIPTORS-1:0]  descriptor_clk;

  logic [STORE_CHUNKS-1:0] chunk_used;
  logic [5:0]              next_chunk;
  logic [6:0]              chunk_free;
  logic [5:0]              chunk_link [STORE_CHUNKS];

  logic [5:0]              bin_head [BINS];
  logic [5:0]              bin_tail [BINS];
  logic [6:0]              bin_count [BINS];
  logic [6:0]              bin_ready [BINS];
  logic [BINS-1:0]         flush_pending;

  // ---------------------------------------------------------------- packet decode
  logic at_header;
  logic is_segment;
  logic is_weights;
  logic is_scales;
  logic is_threshold;
  logic is_flush;
  logic is_config;
  logic reserved_length;
  logic segment_error;
  logic space_ok;
  logic bins_empty;
  logic barrier_ready;
  logic take_segment;
  logic take_store;
  logic take_load;
  logic take_threshold;
  logic take_flush;
  logic [1:0] segment_class;
  logic [3:0] take_bin;
  logic [2:0] chunks_needed;

  assign at_header    = head_valid & (state == STATE_HEADER);
  assign is_segment   = (packet_type == PACKET_SEGMENT);
  assign is_weights   = (packet_type == PACKET_WEIGHTS);
  assign is_scales    = (packet_type == PACKET_SCALES);
  assign is_threshold = (packet_type == PACKET_THRESHOLD);
  assign is_flush     = (packet_type == PACKET_FLUSH);
  assign is_config    = is_weights | is_scales | is_threshold;

  assign reserved_length = (length > 5'(MAX_ROWS));
  assign segment_error   = reserved_length | ~group_served[group];
  assign space_ok        = (chunk_free >= 7'(SEGMENT_CHUNKS)) & (descriptor_free != 7'd0);

  always_comb begin
    bins_empty = 1'b1;
    for (int bin = 0; bin < BINS; bin++) begin
      if (bin_count[bin] != 7'd0) begin
        bins_empty = 1'b0;
      end
    end
  end

  // A configuration packet waits until every bin has been dispatched and the
  // dispatch side reports the pipeline, credits and tiles quiet.
  assign barrier_ready = bins_empty & engine_quiet;

  assign take_segment   = at_header & is_segment & space_ok & (~segment_error | error_room);
  assign take_store     = take_segment & ~segment_error;
  assign take_load      = at_header & (is_weights | is_scales) & barrier_ready;
  assign take_threshold = at_header & is_threshold & barrier_ready;
  assign take_flush     = at_header & is_flush;

  always_comb begin
    head_take = 1'b0;
    if (state != STATE_HEADER) begin
      head_take = head_valid;
    end else if (at_header) begin
      if (is_segment) begin
        head_take = take_segment;
      end else if (is_config) begin
        head_take = barrier_ready;
      end else begin
        head_take = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- class lookup
  always_comb begin
    if (length <= threshold[group][0]) begin
      segment_class = 2'd0;
    end else if (length <= threshold[group][1]) begin
      segment_class = 2'd1;
    end else if (length <= threshold[group][2]) begin
      segment_class = 2'd2;
    end else begin
      segment_class = 2'd3;
    end
  end

  assign take_bin      = {group, segment_class};
  assign chunks_needed = length[4:2] + {2'd0, (length[1:0] != 2'd0)};

  // ---------------------------------------------------------------- packet state
  logic row_done;
  logic packet_done;
  logic chunk_step;
  logic chunk_alloc;

  assign row_done    = head_valid & (beat == 2'd3);
  assign packet_done = row_done & (rows_left == 5'd1);
  assign chunk_step  = (state == STATE_ROWS) & row_done & (rows_left != 5'd1) & (row_in_chunk == 2'd3);
  assign chunk_alloc = (take_store & (length != 5'd0)) | chunk_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= STATE_HEADER;
      rows_left    <= 5'd0;
      beat         <= 2'd0;
      row_in_chunk <= 2'd0;
      write_chunk  <= 6'd0;
      writing_bin  <= 4'd0;
      load_left    <= 9'd0;
      load_tile    <= 2'd0;
    end else begin
      case (state)
        STATE_HEADER: begin
          beat         <= 2'd0;
          row_in_chunk <= 2'd0;
          rows_left    <= length;
          if (take_store & (length != 5'd0)) begin
            state       <= STATE_ROWS;
            write_chunk <= next_chunk;
            writing_bin <= take_bin;
          end else if (take_segment & segment_error & ~reserved_length & (length != 5'd0)) begin
            state <= STATE_DROP;
          end else if (take_load) begin
            state     <= STATE_LOAD;
            load_tile <= tile;
            load_left <= is_weights ? 9'(WEIGHT_BEATS) : 9'(SCALE_BEATS);
          end
        end
        STATE_ROWS, STATE_DROP: begin
          if (head_valid) begin
            beat <= beat + 2'd1;
          end
          if (row_done) begin
            rows_left    <= rows_left - 5'd1;
            row_in_chunk <= row_in_chunk + 2'd1;
          end
          if (chunk_step) begin
            write_chunk <= next_chunk;
          end
          if (packet_done) begin
            state <= STATE_HEADER;
          end
        end
        default: begin
          if (head_valid) begin
            load_left <= load_left - 9'd1;
            if (load_left == 9'd1) begin
              state <= STATE_HEADER;
            end
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- bin store writes
  for (genvar store_beat = 0; store_beat < BEATS_PER_ROW; store_beat++) begin : g_write
    assign store_write[store_beat] = (state == STATE_ROWS) & head_valid & (beat == 2'(store_beat));
  end

  assign store_write_address = {write_chunk, row_in_chunk};

  // ---------------------------------------------------------------- load forwarding
  assign forward_valid  = take_load | ((state == STATE_LOAD) & head_valid);
  assign forward_header = (state == STATE_HEADER);
  assign forward_tile   = (state == STATE_HEADER) ? tile : load_tile;

  always_comb begin
    forward_data = head_data;
    if (state == STATE_HEADER) begin
      forward_data = '0;
      forward_data[DISPATCH_KIND_LSB +: 2] = is_weights ? DISPATCH_WEIGHTS : DISPATCH_SCALES;
      forward_data[DISPATCH_SLOT_BIT]      = slot;
    end
  end

  // ---------------------------------------------------------------- slot table and thresholds
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int tile_index = 0; tile_index < TILES; tile_index++) begin
        for (int slot_index = 0; slot_index < SLOTS; slot_index++) begin
          weight_group[tile_index][slot_index] <= 2'd0;
          scale_group[tile_index][slot_index]  <= 2'd0;
          weight_valid[tile_index][slot_index] <= 1'b0;
          scale_valid[tile_index][slot_index]  <= 1'b0;
        end
      end
      for (int group_index = 0; group_index < GROUPS; group_index++) begin
        threshold[group_index][0] <= THRESHOLD_0_RESET;
        threshold[group_index][1] <= THRESHOLD_1_RESET;
        threshold[group_index][2] <= THRESHOLD_2_RESET;
      end
    end else begin
      if (take_load & is_weights) begin
        weight_group[tile][slot] <= group;
        weight_valid[tile][slot] <= 1'b1;
      end
      if (take_load & is_scales) begin
        scale_group[tile][slot] <= group;
        scale_valid[tile][slot] <= 1'b1;
      end
      if (take_threshold) begin
        threshold[group][0] <= new_threshold[0];
        threshold[group][1] <= new_threshold[1];
        threshold[group][2] <= new_threshold[2];
      end
    end
  end

  always_comb begin
    group_served = '0;
    for (int tile_index = 0; tile_index < TILES; tile_index++) begin
      for (int slot_index = 0; slot_index < SLOTS; slot_index++) begin
        for (int group_index = 0; group_index < GROUPS; group_index++) begin
          slot_serves[tile_index][slot_index][group_index] =
            weight_valid[tile_index][slot_index] & scale_valid[tile_index][slot_index] &
            (weight_group[tile_index][slot_index] == 2'(group_index)) &
            (scale_group[tile_index][slot_index] == 2'(group_index));
          group_served[group_index] = group_served[group_index] |
                                      slot_serves[tile_index][slot_index][group_index];
        end
      end
    end
  end

  // ---------------------------------------------------------------- error results
  assign error_push = take_segment & segment_error;
  assign error_id   = segment_id;

  // ---------------------------------------------------------------- descriptor allocation
  logic [5:0]             pop_descriptor;
  logic [DESCRIPTORS-1:0] descriptor_used_next;

  function automatic logic [5:0] first_free(input logic [63:0] used);
    first_free = 6'd0;
    for (int index = 63; index >= 0; index--) begin
      if (!used[index]) begin
        first_free = 6'(index);
      end
    end
  endfunction

  // The head of the chosen bin is registered a cycle ahead of each pop, and
  // the dispatch unit pops at most every other cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      pop_descriptor <= 6'd0;
    end else begin
      pop_descriptor <= bin_head[dispatch_bin];
    end
  end

  always_comb begin
    descriptor_used_next = descriptor_used;
    if (take_store) begin
      descriptor_used_next[next_descriptor] = 1'b1;
    end
    if (pop_valid) begin
      descriptor_used_next[pop_descriptor] = 1'b0;
    end
  end

  assign next_descriptor = first_free(descriptor_used);

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_used <= '0;
      descriptor_free <= 7'(DESCRIPTORS);
    end else begin
      descriptor_used <= descriptor_used_next;
      descriptor_free <= descriptor_free - {6'd0, take_store} + {6'd0, pop_valid};
    end
  end

  // One clock gate for each descriptor, opened only when it is allocated
  for (genvar entry = 0; entry < DESCRIPTORS; entry++) begin : g_descriptor
    clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      ((take_store & (next_descriptor == 6'(entry))) | reset),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk[entry])
    );

    logic [15:0] entry_id;
    logic [4:0]  entry_length;
    logic [5:0]  entry_chunk;

    always_ff @(posedge descriptor_clk[entry]) begin
      entry_id     <= segment_id;
      entry_length <= length;
      entry_chunk  <= next_chunk;
    end

    assign descriptor_id[entry]     = entry_id;
    assign descriptor_length[entry] = entry_length;
    assign descriptor_chunk[entry]  = entry_chunk;
  end

  assign pop_id     = descriptor_id[pop_descriptor];
  assign pop_length = descriptor_length[pop_descriptor];
  assign pop_chunk  = descriptor_chunk[pop_descriptor];

  // ---------------------------------------------------------------- chunk allocation
  logic [STORE_CHUNKS-1:0] chunk_used_next;

  always_comb begin
    chunk_used_next = chunk_used;
    if (chunk_alloc) begin
      chunk_used_next[next_chunk] = 1'b1;
    end
    if (free_valid) begin
      chunk_used_next[free_chunk] = 1'b0;
    end
  end

  assign next_chunk = first_free(chunk_used);

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_used <= '0;
      chunk_free <= 7'(STORE_CHUNKS);
    end else begin
      chunk_used <= chunk_used_next;
      chunk_free <= chunk_free - (take_store ? {4'd0, chunks_needed} : 7'd0) + {6'd0, free_valid};
    end
  end

  for (genvar entry = 0; entry < STORE_CHUNKS; entry++) begin : g_link
    logic [5:0] entry_link;
    logic       link_clk;

    clock_gate u_link_gate (
      .clk         (clk),
      .enable      ((chunk_step & (write_chunk == 6'(entry))) | reset),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      entry_link <= next_chunk;
    end

    assign chunk_link[entry] = entry_link;
  end

  assign link_next = chunk_link[link_chunk];

  // ---------------------------------------------------------------- bin queues
  logic [BINS-1:0] bin_push;
  logic [BINS-1:0] bin_pop;
  logic            writing;
  logic [6:0]      count_expected;
  logic [5:0]      pop_next;
  logic            link_pending;
  logic [5:0]      link_from;
  logic [5:0]      link_to;

  assign writing  = (state == STATE_ROWS);
  assign pop_next = (link_pending & (link_from == pop_descriptor)) ? link_to : descriptor_next[pop_descriptor];

  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    assign bin_push[bin]  = take_store & (take_bin == 4'(bin));
    assign bin_pop[bin]   = pop_valid & (dispatch_bin == 4'(bin));
    assign bin_ready[bin] = bin_count[bin] - {6'd0, writing & (writing_bin == 4'(bin))};

    always_ff @(posedge clk) begin
      if (reset) begin
        bin_head[bin]   <= 6'd0;
        bin_tail[bin]   <= 6'd0;
        bin_count[bin]  <= 7'd0;
        flush_pending[bin] <= 1'b0;
      end else begin
        if (bin_push[bin] & ~bin_pop[bin]) begin
          bin_count[bin] <= bin_count[bin] + 7'd1;
        end else if (bin_pop[bin] & ~bin_push[bin]) begin
          bin_count[bin] <= bin_count[bin] - 7'd1;
        end
        if (bin_push[bin]) begin
          bin_tail[bin] <= next_descriptor;
        end
        if (bin_push[bin] & ((bin_count[bin] == 7'd0) | (bin_pop[bin] & (bin_count[bin] == 7'd1)))) begin
          bin_head[bin] <= next_descriptor;
        end else if (bin_pop[bin]) begin
          bin_head[bin] <= pop_next;
        end
        if (take_flush) begin
          flush_pending[bin] <= (bin_count[bin] != 7'd0) & ~(bin_pop[bin] & (bin_ready[bin] == 7'd1));
        end else if (bin_pop[bin] & (bin_ready[bin] == 7'd1)) begin
          flush_pending[bin] <= 1'b0;
        end
      end
    end
  end

  // The queue link is written one cycle after the header, off the class
  // lookup path. A pop in that cycle takes the link from the holding register.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_pending <= 1'b0;
      link_from    <= 6'd0;
      link_to      <= 6'd0;
    end else begin
      link_pending <= take_store & (bin_count[take_bin] != 7'd0);
      link_from    <= bin_tail[take_bin];
      link_to      <= next_descriptor;
    end
  end

  for (genvar entry = 0; entry < DESCRIPTORS; entry++) begin : g_next
    logic [5:0] entry_next;
    logic       next_clk;

    clock_gate u_next_gate (
      .clk         (clk),
      .enable      ((link_pending & (link_from == 6'(entry))) | reset),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      entry_next <= link_to;
    end

    assign descriptor_next[entry] = entry_next;
  end

  assign bin_ready_count = (bin_ready[dispatch_bin] >= 7'd4) ? 3'd4 : bin_ready[dispatch_bin][2:0];

  // ---------------------------------------------------------------- eligibility
  // Registered, so one cycle late. The dispatch unit never chooses in the
  // cycle after it popped a bin, and new segments only add to a bin.
  logic space_wait;
  logic full_waiting;

  assign space_wait = at_header & is_segment & ~space_ok;

  always_comb begin
    full_waiting = 1'b0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (bin_full[bin] & group_can_dispatch[bin / CLASSES]) begin
        full_waiting = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_full    <= '0;
      bin_partial <= '0;
    end else begin
      for (int bin = 0; bin < BINS; bin++) begin
        bin_full[bin]    <= (bin_ready[bin] >= 7'd4);
        bin_partial[bin] <= (bin_ready[bin] != 7'd0) &
                            (flush_pending[bin] | (at_header & is_config) | (space_wait & ~full_waiting));
      end
    end
  end

  // ---------------------------------------------------------------- checks
  // Checks start once a reset has been taken, since a random start state breaks their invariants
  logic       checks_armed = 1'b0;
  logic [2:0] reset_run = 3'd0;

  // A random start fills the chain of reset registers with junk, so the reset
  // is trusted only after it has been seen for four edges in a row
  always_ff @(posedge clk) begin
    if (reset) begin
      if (reset_run != 3'd4) begin
        reset_run <= reset_run + 3'd1;
      end
    end else begin
      reset_run <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_run == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  assign count_expected = bin_count[take_bin] + 7'd1 - {6'd0, bin_pop[take_bin]};

  assert property (@(posedge clk) disable iff (reset | ~checks_armed)
    take_store |=> (bin_count[$past(take_bin)] == $past(count_expected)))
    else $error("bin count not updated in the cycle after the header");

  assert property (@(posedge clk) disable iff (reset | ~checks_armed) chunk_alloc |-> !chunk_used[next_chunk])
    else $error("allocated chunk already in use");

  assert property (@(posedge clk) disable iff (reset | ~checks_armed) take_store |-> !descriptor_used[next_descriptor])
    else $error("allocated descriptor already in use");

  assert property (@(posedge clk) disable iff (reset | ~checks_armed) pop_valid |-> (bin_ready[dispatch_bin] != 7'd0))
    else $error("pop from a bin with no dispatchable segment");

  assert property (@(posedge clk) disable iff (reset | ~checks_armed) pop_valid |-> (pop_descriptor == bin_head[dispatch_bin]))
    else $error("pop from a stale bin head");

endmodule
