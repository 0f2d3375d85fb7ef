// ============================================================================
// pooling_unit.sv : rectified 25-bit row pooling and result drain
// ============================================================================

module pooling_unit
  import sbe_pkg::*;
#(
  parameter int ACC_WIDTH  = 22,
  parameter int POOL_WIDTH = 25
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  // ---------------------------------------------------------------- rows from the array
  input  logic                                  shadow_load,
  input  logic                                  row_first,
  input  logic                                  row_last,
  input  logic [$clog2(CHANNEL_TILES)-1:0]      row_tile,
  input  logic                                  row_slot,
  input  logic [ARRAY_ROWS-1:0]                 row_mask,
  input  logic                                  row_batch_last,
  input  logic [ARRAY_COLUMNS-1:0]              row_signs,
  input  logic [ARRAY_ROWS-1:0][ACC_WIDTH-1:0]  shadow_head,
  output logic                                  shadow_shift,

  // ---------------------------------------------------------------- drain to the scaler
  input  logic                                  credit_available,
  output logic                                  credit_reserve,
  output logic                                  drain_valid,
  output logic [POOL_WIDTH-1:0]                 drain_value,
  output logic [5:0]                            drain_channel,
  output logic                                  drain_slot,
  output logic [1:0]                            drain_segment,
  output logic                                  drain_last,

  // ---------------------------------------------------------------- status
  output logic                                  drain_pending,
  output logic                                  busy
);

  localparam int COLUMN_BITS = $clog2(ARRAY_COLUMNS);
  localparam int TILE_BITS   = $clog2(CHANNEL_TILES);

  // ---------------------------------------------------------------- row tags
  logic                     shadow_full;
  logic                     tag_first;
  logic                     tag_last;
  logic [TILE_BITS-1:0]     tag_tile;
  logic                     tag_slot;
  logic [ARRAY_ROWS-1:0]    tag_mask;
  logic                     tag_batch_last;
  logic [ARRAY_COLUMNS-1:0] tag_signs;

  always_ff @(posedge clk) begin
    if (shadow_load) begin
      tag_first      <= row_first;
      tag_last       <= row_last;
      tag_tile       <= row_tile;
      tag_slot       <= row_slot;
      tag_mask       <= row_mask;
      tag_batch_last <= row_batch_last;
      tag_signs      <= row_signs;
    end
  end

  // ---------------------------------------------------------------- pool control
  // A row waits while the rings still hold the last channel tile's sums.
  logic                   pool_start;
  logic                   pool_active;
  logic [COLUMN_BITS-1:0] pool_step;
  logic                   pool_end;

  assign pool_start   = shadow_full & ~pool_active & ~drain_pending;
  assign pool_end     = pool_active & (pool_step == COLUMN_BITS'(ARRAY_COLUMNS - 1));
  assign shadow_shift = pool_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_full <= 1'b0;
      pool_active <= 1'b0;
      pool_step   <= '0;
    end else begin
      if (shadow_load) begin
        shadow_full <= 1'b1;
      end else if (pool_start) begin
        shadow_full <= 1'b0;
      end
      if (pool_start) begin
        pool_active <= 1'b1;
      end else if (pool_end) begin
        pool_active <= 1'b0;
      end
      if (pool_active) begin
        pool_step <= pool_step + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- drain control
  logic                   drain_step;
  logic                   beat_start;
  logic [1:0]             segment;
  logic [COLUMN_BITS-1:0] column;
  logic [ARRAY_ROWS-1:0]  remaining_mask;
  logic [ARRAY_ROWS-1:0]  later_mask;
  logic                   segment_end;
  logic                   drain_end;
  logic [TILE_BITS-1:0]   drain_tile;
  logic                   drain_tile_slot;
  logic                   drain_batch_last;
  logic [1:0]             first_segment;
  logic [1:0]             next_segment;

  function automatic logic [1:0] lowest_set(input logic [ARRAY_ROWS-1:0] mask);
    logic [1:0] index;
    index = 2'd0;
    for (int position = ARRAY_ROWS - 1; position >= 0; position--) begin
      if (mask[position]) begin
        index = 2'(position);
      end
    end
    return index;
  endfunction

  // Remaining segments above the one being drained
  always_comb begin
    for (int position = 0; position < ARRAY_ROWS; position++) begin
      later_mask[position] = remaining_mask[position] & (2'(position) > segment);
    end
  end

  assign first_segment = lowest_set(tag_mask);
  assign next_segment  = lowest_set(later_mask);
  assign beat_start    = (column[1:0] == 2'd0);
  assign drain_step    = drain_pending & (~beat_start | credit_available);
  assign segment_end   = (column == COLUMN_BITS'(ARRAY_COLUMNS - 1));
  assign drain_end     = drain_step & segment_end & (later_mask == '0);
  assign credit_reserve = drain_step & beat_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_pending <= 1'b0;
      segment       <= '0;
      column        <= '0;
    end else begin
      if (pool_end & tag_last & (tag_mask != '0)) begin
        drain_pending <= 1'b1;
        segment       <= first_segment;
        column        <= '0;
      end else if (drain_step) begin
        column <= column + 1'b1;
        if (segment_end) begin
          segment <= next_segment;
        end
        if (drain_end) begin
          drain_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pool_end & tag_last) begin
      remaining_mask   <= tag_mask;
      drain_tile       <= tag_tile;
      drain_tile_slot  <= tag_slot;
      drain_batch_last <= tag_batch_last;
    end
  end

  // ---------------------------------------------------------------- pooling rings
  logic [ARRAY_ROWS-1:0][POOL_WIDTH-1:0]                    ring_head;
  logic [ARRAY_ROWS-1:0][POOL_WIDTH-1:0]                    pool_sum;
  logic                                                     column_negative;

  assign column_negative = tag_signs[pool_step];

  for (genvar row = 0; row < ARRAY_ROWS; row++) begin : g_ring

    logic [ARRAY_COLUMNS-1:0][POOL_WIDTH-1:0] ring;
    logic                  ring_enable;
    logic                  ring_clk;
    logic                  take;
    logic [ACC_WIDTH-2:0]  magnitude;
    logic [POOL_WIDTH-1:0] base;
    logic [POOL_WIDTH-1:0] addend;

    // Rectified add: a negative scale takes the negated sum through ~x + 1
    assign take      = (shadow_head[row][ACC_WIDTH-1] == column_negative);
    assign magnitude = shadow_head[row][ACC_WIDTH-2:0] ^ {(ACC_WIDTH-1){column_negative}};
    assign base      = tag_first ? '0 : ring[0];
    assign addend    = take ? POOL_WIDTH'(magnitude) : '0;
    assign pool_sum[row] = base + addend + POOL_WIDTH'(take & column_negative);

    assign ring_enable = pool_active | (drain_step & (segment == 2'(row))) | ~reset_n;

    clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (ring_enable),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      for (int position = 0; position < ARRAY_COLUMNS - 1; position++) begin
        ring[position] <= ring[position+1];
      end
      if (pool_active) begin
        ring[ARRAY_COLUMNS-1] <= pool_sum[row];
      end else begin
        ring[ARRAY_COLUMNS-1] <= ring[0];
      end
    end

    assign ring_head[row] = ring[0];

  end

  // ---------------------------------------------------------------- drain register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_step;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_step) begin
      drain_value   <= ring_head[segment];
      drain_channel <= 6'(drain_tile * ARRAY_COLUMNS) + 6'(column);
      drain_slot    <= drain_tile_slot;
      drain_segment <= segment;
      drain_last    <= drain_batch_last & segment_end & (later_mask == '0);
    end
  end

  assign busy = shadow_full | pool_active | drain_pending | drain_valid;

  // ---------------------------------------------------------------- checks
  // The checks arm at the first reset, so random power-up state before it is not judged.
  // Only assertions read this register, and synthesis removes it.
  /* verilator lint_off PROCASSINIT */
  logic       reset_seen = 1'b0;
  logic [2:0] reset_run = 3'd0;
  /* verilator lint_on PROCASSINIT */

  // A random start fills the chain of reset registers with junk, so the reset
  // is trusted only after it has been seen for four edges in a row
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      if (reset_run != 3'd4) begin
        reset_run <= reset_run + 3'd1;
      end
    end else begin
      reset_run <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_run == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  shadow_overwrite : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    shadow_load |-> ~shadow_full & ~pool_active)
    else $error("shadow accumulators loaded before the last row was pooled");

endmodule
