// ============================================================================
// dispatch_unit.sv : batch choice, bin store reads and dispatch pipeline
// ============================================================================

module dispatch_unit
  import sbe_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  // ---------------------------------------------------------------- bins
  input  logic [BINS-1:0]                         bin_full,
  input  logic [BINS-1:0]                         bin_partial,
  output logic [3:0]                              dispatch_bin,
  input  logic [2:0]                              bin_ready_count,
  output logic                                    pop_valid,
  input  logic [15:0]                             pop_id,
  input  logic [4:0]                              pop_length,
  input  logic [5:0]                              pop_chunk,
  output logic [5:0]                              link_chunk,
  input  logic [5:0]                              link_next,
  output logic                                    free_valid,
  output logic [5:0]                              free_chunk,
  input  logic [TILES-1:0][SLOTS-1:0][GROUPS-1:0] slot_serves,
  output logic [GROUPS-1:0]                       group_can_dispatch,
  output logic                                    engine_quiet,

  // ---------------------------------------------------------------- load forwarding
  input  logic                                    forward_valid,
  input  logic                                    forward_header,
  input  logic [1:0]                              forward_tile,
  input  logic [127:0]                            forward_data,

  // ---------------------------------------------------------------- bin store reads
  input  logic [BEATS_PER_ROW-1:0]                store_write,
  output logic [BEATS_PER_ROW-1:0]                store_read,
  output logic [7:0]                              store_read_address,
  input  logic [127:0]                            store_read_data [BEATS_PER_ROW],

  // ---------------------------------------------------------------- batch record
  output logic                                    batch_push,
  output logic [1:0]                              batch_tile,
  output logic [15:0]                             batch_id [ARRAY_ROWS],
  input  logic [TILES-1:0]                        batch_room,

  // ---------------------------------------------------------------- tiles
  output logic [TILES-1:0]                        tile_reset_n,
  output logic [TILES-1:0]                        dispatch_valid,
  output logic [TILES-1:0]                        dispatch_header,
  output logic [127:0]                            dispatch_data [TILES],
  input  logic [TILES-1:0]                        dispatch_credit,
  input  logic [TILES-1:0]                        dispatch_idle
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_COUNT,
    STATE_GATHER,
    STATE_HEADER,
    STATE_ROWS
  } state_t;

  state_t      state;
  logic [2:0]  batch_count;
  logic [1:0]  gather_index;
  logic        gather_phase;
  logic        batch_slot;
  logic [4:0]  batch_length [ARRAY_ROWS];
  logic [5:0]  batch_chunk [ARRAY_ROWS];
  logic [3:0]  next_bin;
  logic [2:0]  segment;
  logic [3:0]  row;
  logic [1:0]  beat;
  logic [5:0]  current_chunk;
  logic [1:0]  credit [TILES];
  logic [TILES-1:0] credit_pulse;
  logic [TILES-1:0] tile_idle;

  // ---------------------------------------------------------------- batch choice
  logic [TILES-1:0]             tile_free;
  logic [TILES-1:0][GROUPS-1:0] tile_group_ok;
  logic [BINS-1:0]              candidate;
  logic [BINS-1:0]              candidate_after;
  logic                         choose;
  logic [3:0]                   chosen_bin;

  always_comb begin
    group_can_dispatch = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_free[tile] = (credit[tile] != 2'd0) & batch_room[tile];
      for (int group = 0; group < GROUPS; group++) begin
        tile_group_ok[tile][group] = (slot_serves[tile][0][group] | slot_serves[tile][1][group]) & tile_free[tile];
        group_can_dispatch[group]  = group_can_dispatch[group] | tile_group_ok[tile][group];
      end
    end
  end

  // Round robin over the bins, from the bin after the last one chosen
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      candidate[bin]       = (bin_full[bin] | bin_partial[bin]) & group_can_dispatch[bin / CLASSES];
      candidate_after[bin] = candidate[bin] & (4'(bin) >= next_bin);
    end
    chosen_bin = 4'd0;
    for (int bin = BINS - 1; bin >= 0; bin--) begin
      if (candidate[bin]) begin
        chosen_bin = 4'(bin);
      end
    end
    for (int bin = BINS - 1; bin >= 0; bin--) begin
      if (candidate_after[bin]) begin
        chosen_bin = 4'(bin);
      end
    end
  end

  assign choose = (state == STATE_IDLE) & (candidate != '0);

  // Tile choice from the registered bin: a tile with both buffers free first,
  // then the lowest index. Credits and batch room only grow meanwhile.
  logic [1:0]       chosen_group;
  logic [TILES-1:0] tile_any;
  logic [TILES-1:0] tile_empty;
  logic [1:0]       chosen_tile;
  logic             chosen_slot;

  assign chosen_group = dispatch_bin[3:2];

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_any[tile]   = tile_group_ok[tile][chosen_group];
      tile_empty[tile] = tile_any[tile] & (credit[tile] == 2'd2);
    end
    chosen_tile = 2'd0;
    for (int tile = TILES - 1; tile >= 0; tile--) begin
      if (tile_any[tile]) begin
        chosen_tile = 2'(tile);
      end
    end
    for (int tile = TILES - 1; tile >= 0; tile--) begin
      if (tile_empty[tile]) begin
        chosen_tile = 2'(tile);
      end
    end
    chosen_slot = ~slot_serves[chosen_tile][0][chosen_group];
  end

  // ---------------------------------------------------------------- batch sequence
  logic        header_send;
  logic        segment_valid;
  logic [4:0]  segment_length;
  logic        read_issue;
  logic        row_last;
  logic [2:0]  segment_next;

  assign pop_valid      = (state == STATE_GATHER) & gather_phase;
  assign header_send    = (state == STATE_HEADER);
  assign batch_push     = header_send;
  assign segment_valid  = (segment < batch_count);
  assign segment_length = batch_length[segment[1:0]];
  assign segment_next   = segment + 3'd1;
  assign row_last       = ({1'b0, row} == (segment_length - 5'd1));
  assign read_issue     = (state == STATE_ROWS) & segment_valid & (segment_length != 5'd0) & ~store_write[beat];
  assign link_chunk     = current_chunk;

  always_comb begin
    store_read = '0;
    store_read[beat] = read_issue;
  end

  assign store_read_address = {current_chunk, row[1:0]};

  // A chunk is free once the read of its last beat is issued
  assign free_valid = read_issue & (beat == 2'd3) & (row_last | (row[1:0] == 2'd3));
  assign free_chunk = current_chunk;

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= STATE_IDLE;
      dispatch_bin  <= 4'd0;
      next_bin      <= 4'd0;
      batch_count   <= 3'd0;
      gather_index  <= 2'd0;
      gather_phase  <= 1'b0;
      batch_tile    <= 2'd0;
      batch_slot    <= 1'b0;
      segment       <= 3'd0;
      row           <= 4'd0;
      beat          <= 2'd0;
      current_chunk <= 6'd0;
      for (int index = 0; index < ARRAY_ROWS; index++) begin
        batch_length[index] <= 5'd0;
        batch_chunk[index]  <= 6'd0;
        batch_id[index]     <= 16'd0;
      end
    end else begin
      case (state)
        STATE_IDLE: begin
          if (choose) begin
            state        <= STATE_COUNT;
            dispatch_bin <= chosen_bin;
            next_bin     <= chosen_bin + 4'd1;
          end
        end
        STATE_COUNT: begin
          batch_count  <= bin_ready_count;
          batch_tile   <= chosen_tile;
          batch_slot   <= chosen_slot;
          gather_index <= 2'd0;
          gather_phase <= 1'b0;
          state        <= (bin_ready_count == 3'd0) ? STATE_IDLE : STATE_GATHER;
        end
        STATE_GATHER: begin
          gather_phase <= ~gather_phase;
          if (gather_phase) begin
            batch_id[gather_index]     <= pop_id;
            batch_length[gather_index] <= pop_length;
            batch_chunk[gather_index]  <= pop_chunk;
            gather_index               <= gather_index + 2'd1;
            if ({1'b0, gather_index} == (batch_count - 3'd1)) begin
              state <= STATE_HEADER;
            end
          end
        end
        STATE_HEADER: begin
          state         <= STATE_ROWS;
          segment       <= 3'd0;
          row           <= 4'd0;
          beat          <= 2'd0;
          current_chunk <= batch_chunk[0];
        end
        default: begin
          if (!segment_valid) begin
            state <= STATE_IDLE;
          end else if (segment_length == 5'd0) begin
            segment       <= segment_next;
            current_chunk <= batch_chunk[segment_next[1:0]];
          end else if (read_issue) begin
            beat <= beat + 2'd1;
            if (beat == 2'd3) begin
              if (row_last) begin
                segment       <= segment_next;
                row           <= 4'd0;
                current_chunk <= batch_chunk[segment_next[1:0]];
              end else begin
                row <= row + 4'd1;
                if (row[1:0] == 2'd3) begin
                  current_chunk <= link_next;
                end
              end
            end
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- header beat
  logic [127:0] header_beat;
  logic [4:0]   batch_rows;

  always_comb begin
    batch_rows  = 5'd1;
    header_beat = '0;
    header_beat[DISPATCH_KIND_LSB +: 2] = DISPATCH_BATCH;
    header_beat[DISPATCH_SLOT_BIT]      = batch_slot;
    for (int index = 0; index < ARRAY_ROWS; index++) begin
      if (3'(index) < batch_count) begin
        header_beat[DISPATCH_VALID_LSB + index]           = 1'b1;
        header_beat[DISPATCH_LENGTH_LSB + 5 * index +: 5] = batch_length[index];
        if (batch_length[index] > batch_rows) begin
          batch_rows = batch_length[index];
        end
      end
    end
    header_beat[DISPATCH_ROWS_LSB +: 5] = batch_rows;
  end

  // ---------------------------------------------------------------- credits
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int tile = 0; tile < TILES; tile++) begin
        credit[tile] <= 2'd2;
      end
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        credit[tile] <= credit[tile] - {1'b0, header_send & (batch_tile == 2'(tile))} + {1'b0, credit_pulse[tile]};
      end
    end
  end

  // ---------------------------------------------------------------- spine register
  logic             read_pending;
  logic [1:0]       read_beat;
  logic             spine_valid;
  logic             spine_header;
  logic [TILES-1:0] spine_select;
  logic [127:0]     spine_data;
  logic             spine_load;
  logic [1:0]       spine_tile;
  logic             spine_clk;

  assign spine_load = read_pending | header_send | forward_valid;
  assign spine_tile = (read_pending | header_send) ? batch_tile : forward_tile;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_beat    <= 2'd0;
      spine_valid  <= 1'b0;
      spine_header <= 1'b0;
      spine_select <= '0;
    end else begin
      read_pending <= read_issue;
      read_beat    <= beat;
      spine_valid  <= spine_load;
      spine_header <= header_send | (forward_valid & forward_header);
      for (int tile = 0; tile < TILES; tile++) begin
        spine_select[tile] <= spine_load & (spine_tile == 2'(tile));
      end
    end
  end

  clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (spine_load | reset),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    if (read_pending) begin
      spine_data <= store_read_data[read_beat];
    end else if (header_send) begin
      spine_data <= header_beat;
    end else begin
      spine_data <= forward_data;
    end
  end

  // ---------------------------------------------------------------- registers beside the tiles
  dispatch_tile_register u_tile_register_nw (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .spine_select    (spine_select[TILE_NW]),
    .spine_header    (spine_header),
    .spine_data      (spine_data),
    .credit_pulse    (credit_pulse[TILE_NW]),
    .idle            (tile_idle[TILE_NW]),
    .tile_reset_n    (tile_reset_n[TILE_NW]),
    .dispatch_valid  (dispatch_valid[TILE_NW]),
    .dispatch_header (dispatch_header[TILE_NW]),
    .dispatch_data   (dispatch_data[TILE_NW]),
    .dispatch_credit (dispatch_credit[TILE_NW]),
    .dispatch_idle   (dispatch_idle[TILE_NW])
  );

  dispatch_tile_register u_tile_register_sw (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .spine_select    (spine_select[TILE_SW]),
    .spine_header    (spine_header),
    .spine_data      (spine_data),
    .credit_pulse    (credit_pulse[TILE_SW]),
    .idle            (tile_idle[TILE_SW]),
    .tile_reset_n    (tile_reset_n[TILE_SW]),
    .dispatch_valid  (dispatch_valid[TILE_SW]),
    .dispatch_header (dispatch_header[TILE_SW]),
    .dispatch_data   (dispatch_data[TILE_SW]),
    .dispatch_credit (dispatch_credit[TILE_SW]),
    .dispatch_idle   (dispatch_idle[TILE_SW])
  );

  dispatch_tile_register u_tile_register_ne (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .spine_select    (spine_select[TILE_NE]),
    .spine_header    (spine_header),
    .spine_data      (spine_data),
    .credit_pulse    (credit_pulse[TILE_NE]),
    .idle            (tile_idle[TILE_NE]),
    .tile_reset_n    (tile_reset_n[TILE_NE]),
    .dispatch_valid  (dispatch_valid[TILE_NE]),
    .dispatch_header (dispatch_header[TILE_NE]),
    .dispatch_data   (dispatch_data[TILE_NE]),
    .dispatch_credit (dispatch_credit[TILE_NE]),
    .dispatch_idle   (dispatch_idle[TILE_NE])
  );

  dispatch_tile_register u_tile_register_se (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .spine_select    (spine_select[TILE_SE]),
    .spine_header    (spine_header),
    .spine_data      (spine_data),
    .credit_pulse    (credit_pulse[TILE_SE]),
    .idle            (tile_idle[TILE_SE]),
    .tile_reset_n    (tile_reset_n[TILE_SE]),
    .dispatch_valid  (dispatch_valid[TILE_SE]),
    .dispatch_header (dispatch_header[TILE_SE]),
    .dispatch_data   (dispatch_data[TILE_SE]),
    .dispatch_credit (dispatch_credit[TILE_SE]),
    .dispatch_idle   (dispatch_idle[TILE_SE])
  );

  // ---------------------------------------------------------------- barrier status
  // A tile's idle flag is trusted only when none of its credits is out and the
  // pipeline has been empty long enough for a batch header to have lowered it.
  logic [2:0] quiet_count;
  logic       credits_home;

  always_comb begin
    credits_home = 1'b1;
    for (int tile = 0; tile < TILES; tile++) begin
      if (credit[tile] != 2'd2) begin
        credits_home = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | spine_valid | (dispatch_valid != '0)) begin
      quiet_count <= 3'd0;
    end else if (quiet_count != 3'd7) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  // Registered, because the idle flags come from beside the tiles. A cycle of
  // delay is safe: only the bucketing unit starts new work for the tiles, and
  // it waits for this flag first.
  always_ff @(posedge clk) begin
    if (reset) begin
      engine_quiet <= 1'b0;
    end else begin
      engine_quiet <= (state == STATE_IDLE) & ~choose & ~read_pending & ~spine_valid & (dispatch_valid == '0) &
                      ~forward_valid & credits_home & (tile_idle == '1) & (quiet_count == 3'd7);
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

  logic [TILES-1:0] batch_target;

  always_comb begin
    batch_target = '0;
    batch_target[batch_tile] = 1'b1;
  end

  // Edge 0 takes the read address, edge 1 the spine register and edge 2 the
  // register beside the tile, which drives the tile's port register for edge 3
  assert property (@(posedge clk) disable iff (reset | ~checks_armed)
    ($past(read_issue, 2) & ~$past(reset, 1)) |-> (spine_valid & ~spine_header))
    else $error("bin store read data missed the spine dispatch register at edge 1");

  assert property (@(posedge clk) disable iff (reset | ~checks_armed)
    ($past(read_issue, 3) & ~$past(reset, 1) & ~$past(reset, 2)) |->
      ((dispatch_valid & ~dispatch_header & $past(batch_target, 3)) != '0))
    else $error("bin store read data missed the register beside the tile at edge 2");

  assert property (@(posedge clk) disable iff (reset | ~checks_armed) forward_valid |-> !(read_pending | header_send))
    else $error("load beat collided with a batch beat on the spine");

  for (genvar tile = 0; tile < TILES; tile++) begin : g_check
    assert property (@(posedge clk) disable iff (reset | ~checks_armed) credit[tile] <= 2'd2)
      else $error("dispatch credit above two");
  end

endmodule
