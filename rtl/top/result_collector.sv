// ============================================================================
// result_collector.sv : result beat pairing, segment lookup and output
// ============================================================================

module result_collector
  import sbe_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               reset_request_n,
  input  logic               scan_en,

  // ---------------------------------------------------------------- tiles
  input  logic [TILES-1:0]   result_valid,
  input  logic [63:0]        result_data [TILES],
  input  logic [1:0]         result_slot [TILES],
  input  logic [3:0]         result_quarter [TILES],
  input  logic [TILES-1:0]   result_last,
  output logic [TILES-1:0]   result_credit,

  // ---------------------------------------------------------------- batch record
  input  logic               batch_push,
  input  logic [1:0]         batch_tile,
  input  logic [15:0]        batch_id [ARRAY_ROWS],
  output logic [TILES-1:0]   batch_room,

  // ---------------------------------------------------------------- error results
  input  logic               error_push,
  input  logic [15:0]        error_id,
  output logic               error_room,

  // ---------------------------------------------------------------- results
  output logic               res_out_valid,
  input  logic               res_out_ready,
  output logic [127:0]       res_out_data,
  output logic [15:0]        res_out_segment_id,
  output logic [2:0]         res_out_chunk,
  output logic               res_out_error
);

  localparam int BEAT_DEPTH  = RESULT_CREDITS - 1;
  localparam int BATCH_DEPTH = 3;
  localparam int ERROR_DEPTH = 4;
  localparam int SOURCES     = TILES + 1;
  localparam int BEAT_BITS   = 64 + 2 + 4 + 1;
  localparam int RECORD_BITS = 16 * ARRAY_ROWS;

  // ---------------------------------------------------------------- registers beside the tiles
  logic [TILES-1:0] beat_valid;
  logic [63:0]      beat_data [TILES];
  logic [1:0]       beat_slot [TILES];
  logic [3:0]       beat_quarter [TILES];
  logic [TILES-1:0] beat_last;
  logic [TILES-1:0] beat_take;
  logic [TILES-1:0] credit_return;

  result_tile_register u_tile_register_nw (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .result_valid   (result_valid[TILE_NW]),
    .result_data    (result_data[TILE_NW]),
    .result_slot    (result_slot[TILE_NW]),
    .result_quarter (result_quarter[TILE_NW]),
    .result_last    (result_last[TILE_NW]),
    .result_credit  (result_credit[TILE_NW]),
    .beat_valid     (beat_valid[TILE_NW]),
    .beat_data      (beat_data[TILE_NW]),
    .beat_slot      (beat_slot[TILE_NW]),
    .beat_quarter   (beat_quarter[TILE_NW]),
    .beat_last      (beat_last[TILE_NW]),
    .beat_take      (beat_take[TILE_NW]),
    .credit_return  (credit_return[TILE_NW])
  );

  result_tile_register u_tile_register_sw (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .result_valid   (result_valid[TILE_SW]),
    .result_data    (result_data[TILE_SW]),
    .result_slot    (result_slot[TILE_SW]),
    .result_quarter (result_quarter[TILE_SW]),
    .result_last    (result_last[TILE_SW]),
    .result_credit  (result_credit[TILE_SW]),
    .beat_valid     (beat_valid[TILE_SW]),
    .beat_data      (beat_data[TILE_SW]),
    .beat_slot      (beat_slot[TILE_SW]),
    .beat_quarter   (beat_quarter[TILE_SW]),
    .beat_last      (beat_last[TILE_SW]),
    .beat_take      (beat_take[TILE_SW]),
    .credit_return  (credit_return[TILE_SW])
  );

  result_tile_register u_tile_register_ne (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .result_valid   (result_valid[TILE_NE]),
    .result_data    (result_data[TILE_NE]),
    .result_slot    (result_slot[TILE_NE]),
    .result_quarter (result_quarter[TILE_NE]),
    .result_last    (result_last[TILE_NE]),
    .result_credit  (result_credit[TILE_NE]),
    .beat_valid     (beat_valid[TILE_NE]),
    .beat_data      (beat_data[TILE_NE]),
    .beat_slot      (beat_slot[TILE_NE]),
    .beat_quarter   (beat_quarter[TILE_NE]),
    .beat_last      (beat_last[TILE_NE]),
    .beat_take      (beat_take[TILE_NE]),
    .credit_return  (credit_return[TILE_NE])
  );

  result_tile_register u_tile_register_se (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .result_valid   (result_valid[TILE_SE]),
    .result_data    (result_data[TILE_SE]),
    .result_slot    (result_slot[TILE_SE]),
    .result_quarter (result_quarter[TILE_SE]),
    .result_last    (result_last[TILE_SE]),
    .result_credit  (result_credit[TILE_SE]),
    .beat_valid     (beat_valid[TILE_SE]),
    .beat_data      (beat_data[TILE_SE]),
    .beat_slot      (beat_slot[TILE_SE]),
    .beat_quarter   (beat_quarter[TILE_SE]),
    .beat_last      (beat_last[TILE_SE]),
    .beat_take      (beat_take[TILE_SE]),
    .credit_return  (credit_return[TILE_SE])
  );

  // ---------------------------------------------------------------- arbitration signals
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant;
  logic [127:0]       source_data [SOURCES];
  logic [15:0]        source_id [SOURCES];
  logic [2:0]         source_chunk [SOURCES];
  logic               skid_valid;

  // ---------------------------------------------------------------- per-tile beat queues
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic [BEAT_BITS-1:0]   queue_entry [BEAT_DEPTH];
    logic [BEAT_BITS-1:0]   queue_head;
    logic [1:0]             queue_write;
    logic [1:0]             queue_read;
    logic [1:0]             queue_count;
    logic [BEAT_DEPTH-1:0]  queue_clk;
    logic                   queue_push;
    logic                   queue_pop;
    logic                   head_valid;
    logic [63:0]            head_data;
    logic [1:0]             head_slot;
    logic [3:0]             head_quarter;
    logic                   head_last;
    logic                   half_write;
    logic [63:0]            half [ARRAY_ROWS];
    logic [ARRAY_ROWS-1:0]  half_clk;

    logic [RECORD_BITS-1:0] record_entry [BATCH_DEPTH];
    logic [RECORD_BITS-1:0] record_head;
    logic [1:0]             record_write;
    logic [1:0]             record_read;
    logic [1:0]             record_count;
    logic [BATCH_DEPTH-1:0] record_clk;
    logic                   record_push;
    logic                   record_pop;

    // Beat queue
    always_comb begin
      queue_head = queue_entry[0];
      for (int entry = 1; entry < BEAT_DEPTH; entry++) begin
        if (queue_read == 2'(entry)) begin
          queue_head = queue_entry[entry];
        end
      end
    end

    assign {head_last, head_quarter, head_slot, head_data} = queue_head;

    assign beat_take[tile]     = (queue_count != 2'(BEAT_DEPTH));
    assign queue_push          = beat_valid[tile] & beat_take[tile];
    assign head_valid          = (queue_count != 2'd0);
    assign half_write          = head_valid & ~head_quarter[0];
    assign queue_pop           = half_write | grant[tile];
    assign credit_return[tile] = queue_pop;

    for (genvar entry = 0; entry < BEAT_DEPTH; entry++) begin : g_entry
      logic [BEAT_BITS-1:0] entry_beat;

      clock_gate u_queue_gate (
        .clk         (clk),
        .enable      ((queue_push & (queue_write == 2'(entry))) | reset),
        .test_enable (scan_en),
        .gated_clk   (queue_clk[entry])
      );

      always_ff @(posedge queue_clk[entry]) begin
        entry_beat <= {beat_last[tile], beat_quarter[tile], beat_slot[tile], beat_data[tile]};
      end

      assign queue_entry[entry] = entry_beat;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_write <= 2'd0;
        queue_read  <= 2'd0;
        queue_count <= 2'd0;
      end else begin
        queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
        if (queue_push) begin
          queue_write <= (queue_write == 2'(BEAT_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
        end
        if (queue_pop) begin
          queue_read <= (queue_read == 2'(BEAT_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
        end
      end
    end

    // Half-chunk registers, one for each segment slot
    for (genvar slot = 0; slot < ARRAY_ROWS; slot++) begin : g_half
      logic [63:0] entry_half;

      clock_gate u_half_gate (
        .clk         (clk),
        .enable      ((half_write & (head_slot == 2'(slot))) | reset),
        .test_enable (scan_en),
        .gated_clk   (half_clk[slot])
      );

      always_ff @(posedge half_clk[slot]) begin
        entry_half <= head_data;
      end

      assign half[slot] = entry_half;
    end

    // Batch record: segment IDs of the batches sent to this tile
    assign record_push      = batch_push & (batch_tile == 2'(tile));
    assign record_pop       = grant[tile] & head_last;
    assign batch_room[tile] = (record_count != 2'(BATCH_DEPTH));

    always_comb begin
      record_head = record_entry[0];
      for (int entry = 1; entry < BATCH_DEPTH; entry++) begin
        if (record_read == 2'(entry)) begin
          record_head = record_entry[entry];
        end
      end
    end

    for (genvar entry = 0; entry < BATCH_DEPTH; entry++) begin : g_record
      logic [RECORD_BITS-1:0] entry_ids;

      clock_gate u_record_gate (
        .clk         (clk),
        .enable      ((record_push & (record_write == 2'(entry))) | reset),
        .test_enable (scan_en),
        .gated_clk   (record_clk[entry])
      );

      always_ff @(posedge record_clk[entry]) begin
        entry_ids <= {batch_id[3], batch_id[2], batch_id[1], batch_id[0]};
      end

      assign record_entry[entry] = entry_ids;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        record_write <= 2'd0;
        record_read  <= 2'd0;
        record_count <= 2'd0;
      end else begin
        record_count <= record_count + {1'b0, record_push} - {1'b0, record_pop};
        if (record_push) begin
          record_write <= (record_write == 2'(BATCH_DEPTH - 1)) ? 2'd0 : record_write + 2'd1;
        end
        if (record_pop) begin
          record_read <= (record_read == 2'(BATCH_DEPTH - 1)) ? 2'd0 : record_read + 2'd1;
        end
      end
    end

    // An odd quarter completes a chunk with the half held for its slot
    assign request[tile]      = head_valid & head_quarter[0];
    assign source_data[tile]  = {head_data, half[head_slot]};
    assign source_id[tile]    = record_head[16 * head_slot +: 16];
    assign source_chunk[tile] = head_quarter[3:1];

    assert property (@(posedge clk) disable iff (reset | ~checks_armed) queue_count <= 2'(BEAT_DEPTH))
      else $error("result beat queue overrun");

    assert property (@(posedge clk) disable iff (reset | ~checks_armed) request[tile] |-> (record_count != 2'd0))
      else $error("result beat without a batch record");

    assert property (@(posedge clk) disable iff (reset | ~checks_armed) record_push |-> (record_count != 2'(BATCH_DEPTH)))
      else $error("batch record overrun");
  end

  // ---------------------------------------------------------------- error results
  logic [15:0] error_queue [ERROR_DEPTH];
  logic [1:0]  error_write;
  logic [1:0]  error_read;
  logic [2:0]  error_count;
  logic [2:0]  error_chunk;
  logic        error_pop;
  logic [ERROR_DEPTH-1:0] error_clk;

  assign error_room = (error_count != 3'(ERROR_DEPTH));
  assign error_pop  = grant[TILES] & (error_chunk == 3'd7);

  for (genvar entry = 0; entry < ERROR_DEPTH; entry++) begin : g_error
    clock_gate u_error_gate (
      .clk         (clk),
      .enable      ((error_push & (error_write == 2'(entry))) | reset),
      .test_enable (scan_en),
      .gated_clk   (error_clk[entry])
    );

    logic [15:0] entry_id;

    always_ff @(posedge error_clk[entry]) begin
      entry_id <= error_id;
    end

    assign error_queue[entry] = entry_id;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_write <= 2'd0;
      error_read  <= 2'd0;
      error_count <= 3'd0;
      error_chunk <= 3'd0;
    end else begin
      error_count <= error_count + {2'd0, error_push} - {2'd0, error_pop};
      if (error_push) begin
        error_write <= error_write + 2'd1;
      end
      if (error_pop) begin
        error_read <= error_read + 2'd1;
      end
      if (grant[TILES]) begin
        error_chunk <= error_chunk + 3'd1;
      end
    end
  end

  assign request[TILES]      = (error_count != 3'd0);
  assign source_data[TILES]  = '0;
  assign source_id[TILES]    = error_queue[error_read];
  assign source_chunk[TILES] = error_chunk;

  // ---------------------------------------------------------------- round-robin arbiter
  logic [2:0]         next_source;
  logic [SOURCES-1:0] request_after;
  logic [2:0]         chosen;
  logic               grant_valid;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      request_after[source] = request[source] & (3'(source) >= next_source);
    end
    chosen = 3'd0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (request[source]) begin
        chosen = 3'(source);
      end
    end
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (request_after[source]) begin
        chosen = 3'(source);
      end
    end
  end

  // Grants wait for an empty skid register, so none depends on res_out_ready
  assign grant_valid = (request != '0) & ~skid_valid;

  always_comb begin
    grant = '0;
    grant[chosen] = grant_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_source <= 3'd0;
    end else if (grant_valid) begin
      next_source <= (chosen == 3'(SOURCES - 1)) ? 3'd0 : chosen + 3'd1;
    end
  end

  // ---------------------------------------------------------------- output skid buffer
  logic         output_free;
  logic [127:0] skid_data;
  logic [15:0]  skid_id;
  logic [2:0]   skid_chunk;
  logic         skid_error;
  logic         skid_clk;
  logic         output_clk;
  logic         output_load;
  logic         skid_load;

  assign output_free = ~res_out_valid | res_out_ready;
  assign output_load = output_free & (skid_valid | grant_valid);
  assign skid_load   = ~output_free & grant_valid;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data  <= source_data[chosen];
    skid_id    <= source_id[chosen];
    skid_chunk <= source_chunk[chosen];
    skid_error <= (chosen == 3'(TILES));
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      res_out_data       <= skid_data;
      res_out_segment_id <= skid_id;
      res_out_chunk      <= skid_chunk;
      res_out_error      <= skid_error;
    end else begin
      res_out_data       <= source_data[chosen];
      res_out_segment_id <= source_id[chosen];
      res_out_chunk      <= source_chunk[chosen];
      res_out_error      <= (chosen == 3'(TILES));
    end
  end

  // Valid falls at the edge that registers the reset request, so no beat is offered in reset
  always_ff @(posedge clk) begin
    if (reset | ~reset_request_n) begin
      res_out_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (output_free) begin
        res_out_valid <= skid_valid | grant_valid;
        skid_valid    <= 1'b0;
      end else if (grant_valid) begin
        skid_valid <= 1'b1;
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

  assert property (@(posedge clk) disable iff (reset | ~checks_armed) error_push |-> error_room)
    else $error("error result queue overrun");

  assert property (@(posedge clk) disable iff (reset | ~checks_armed) (res_out_valid & ~res_out_ready) |=> $stable(res_out_data))
    else $error("result data changed while stalled");

endmodule
