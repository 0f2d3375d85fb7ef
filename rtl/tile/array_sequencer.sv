// ============================================================================
// array_sequencer.sv : loop counters, activation feed, buffer release
// ============================================================================

module array_sequencer
  import sbe_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  // ---------------------------------------------------------------- batches in the row buffers
  input  logic [1:0]                          batch_written,
  input  logic [1:0][ARRAY_ROWS-1:0]          batch_mask,
  input  logic [1:0][4:0]                     batch_rows,
  input  logic [1:0][ARRAY_ROWS-1:0][4:0]     batch_lengths,
  input  logic [1:0]                          batch_slot,
  input  logic                                scale_busy,
  input  logic                                drain_pending,
  output logic                                buffer_release,
  output logic                                buffer_release_id,

  // ---------------------------------------------------------------- activation feed
  output logic                                row_read_enable,
  output logic                                row_read_buffer,
  output logic [7:0]                          row_read_address,
  input  logic [127:0]                        row_read_data,
  output logic [ARRAY_ROWS-1:0][7:0]          activation,

  // ---------------------------------------------------------------- weight read
  output logic                                weight_read_enable,
  output logic                                weight_read_slot,
  output logic [5:0]                          weight_read_input,
  output logic [$clog2(CHANNEL_TILES)-1:0]    weight_read_tile,

  // ---------------------------------------------------------------- array control
  output logic                                product_enable,
  output logic                                accumulate_enable,
  output logic                                accumulate_first,
  output logic                                shadow_load,

  // ---------------------------------------------------------------- row tags with the shadow load
  output logic                                row_first,
  output logic                                row_last,
  output logic [$clog2(CHANNEL_TILES)-1:0]    row_tile,
  output logic                                row_slot,
  output logic [ARRAY_ROWS-1:0]               row_mask,
  output logic                                row_batch_last,

  output logic                                busy
);

  localparam int TILE_BITS = $clog2(CHANNEL_TILES);
  localparam int STAGES    = 6;

  // ---------------------------------------------------------------- loop counters
  logic                        running;
  logic                        read_pointer;
  logic                        current_buffer;
  logic [ARRAY_ROWS-1:0]       current_mask;
  logic [4:0]                  current_rows;
  logic [ARRAY_ROWS-1:0][4:0]  current_lengths;
  logic                        current_slot;
  logic [TILE_BITS-1:0]        tile;
  logic [3:0]                  row;
  logic [5:0]                  input_index;
  logic                        previous_row_first;

  logic issue;
  logic row_go;
  logic row_end;
  logic last_row;
  logic last_tile;
  logic batch_end;
  logic start;

  // The row after a first row waits while the pooling rings hold the sums of the
  // previous channel tile, so its shadow load never overtakes the pooling.
  assign row_go    = ~(previous_row_first & drain_pending);
  assign issue     = running & ((input_index != '0) | row_go);
  assign row_end   = issue & (input_index == 6'd63);
  assign last_row  = ({1'b0, row} == current_rows - 5'd1);
  assign last_tile = (tile == TILE_BITS'(CHANNEL_TILES - 1));
  assign batch_end = row_end & last_row & last_tile;
  assign start     = (~running | batch_end) & batch_written[read_pointer] & ~scale_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running            <= 1'b0;
      read_pointer       <= 1'b0;
      current_buffer     <= 1'b0;
      tile               <= '0;
      row                <= '0;
      input_index        <= '0;
      previous_row_first <= 1'b0;
    end else begin
      if (row_end) begin
        previous_row_first <= (row == '0);
      end
      if (start) begin
        running        <= 1'b1;
        read_pointer   <= ~read_pointer;
        current_buffer <= read_pointer;
        tile           <= '0;
        row            <= '0;
        input_index    <= '0;
      end else if (issue) begin
        input_index <= input_index + 1'b1;
        if (row_end) begin
          if (last_row) begin
            row <= '0;
            if (last_tile) begin
              running <= 1'b0;
            end else begin
              tile <= tile + 1'b1;
            end
          end else begin
            row <= row + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_mask    <= batch_mask[read_pointer];
      current_rows    <= batch_rows[read_pointer];
      current_lengths <= batch_lengths[read_pointer];
      current_slot    <= batch_slot[read_pointer];
    end
  end

  assign buffer_release    = batch_end;
  assign buffer_release_id = current_buffer;

  // ---------------------------------------------------------------- row buffer reads
  // Segment s reads beat j at input index 16j + 3 - s, one macro access a cycle.
  logic [1:0] read_segment;
  logic       read_slot_cycle;
  logic       row_present;

  assign read_segment     = ~input_index[1:0];
  assign read_slot_cycle  = issue & (input_index[3:2] == 2'b00);
  assign row_present      = ({1'b0, row} < current_lengths[read_segment]);
  assign row_read_enable  = read_slot_cycle & row_present;
  assign row_read_buffer  = current_buffer;
  assign row_read_address = {read_segment, row, input_index[5:4]};

  // ---------------------------------------------------------------- stage tags
  typedef struct packed {
    logic [5:0]            input_index;
    logic [TILE_BITS-1:0]  tile;
    logic                  slot;
    logic                  row_first;
    logic                  row_last;
    logic [ARRAY_ROWS-1:0] mask;
    logic                  batch_last;
  } stage_tags_t;

  stage_tags_t                   issue_tags;
  logic [STAGES:1]               stage_valid;
  stage_tags_t [STAGES:1]        stage_tags;

  assign issue_tags.input_index = input_index;
  assign issue_tags.tile        = tile;
  assign issue_tags.slot        = current_slot;
  assign issue_tags.row_first   = (row == '0);
  assign issue_tags.row_last    = last_row;
  assign issue_tags.mask        = current_mask;
  assign issue_tags.batch_last  = last_tile;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_tags <= {stage_tags[STAGES-1:1], issue_tags};
  end

  // ---------------------------------------------------------------- activation registers
  // Segment s keeps 16 + s bytes. Its next beat is loaded s bytes above the head
  // while the last s bytes of the current beat drain, so the reads of the four
  // segments fall in different cycles. A register shifts while any stage from the
  // load to the multiply holds a valid input.
  logic       load_valid;
  logic [1:0] load_segment;
  logic       load_zero;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= read_slot_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (read_slot_cycle) begin
      load_segment <= read_segment;
      load_zero    <= ~row_present;
    end
  end

  for (genvar segment = 0; segment < ARRAY_ROWS; segment++) begin : g_feed

    localparam int BYTES = 16 + segment;

    logic [8*BYTES-1:0] feed;
    logic [8*BYTES-1:0] shifted;
    logic [8*BYTES-1:0] loaded;
    logic               shift;
    logic               load;
    logic               feed_clk;

    assign shift   = |stage_valid[STAGES-1:STAGES-1-segment];
    assign load    = load_valid & (load_segment == 2'(segment));
    assign shifted = {8'd0, feed[8*BYTES-1:8]};

    if (segment == 0) begin : g_no_tail
      assign loaded = load_zero ? '0 : row_read_data;
    end else begin : g_tail
      assign loaded = {(load_zero ? 128'd0 : row_read_data),
                       (shift ? shifted[8*segment-1:0] : feed[8*segment-1:0])};
    end

    clock_gate u_feed_gate (
      .clk         (clk),
      .enable      (shift | load | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (feed_clk)
    );

    always_ff @(posedge feed_clk) begin
      if (load) begin
        feed <= loaded;
      end else begin
        feed <= shifted;
      end
    end

    assign activation[segment] = feed[7:0];

  end

  // ---------------------------------------------------------------- weight read and array control
  assign weight_read_enable = stage_valid[3];
  assign weight_read_slot   = stage_tags[3].slot;
  assign weight_read_input  = stage_tags[3].input_index;
  assign weight_read_tile   = stage_tags[3].tile;

  assign product_enable    = stage_valid[5];
  assign accumulate_enable = stage_valid[6];
  assign accumulate_first  = (stage_tags[6].input_index == 6'd0);
  assign shadow_load       = stage_valid[6] & (stage_tags[6].input_index == 6'd63);

  assign row_first      = stage_tags[6].row_first;
  assign row_last       = stage_tags[6].row_last;
  assign row_tile       = stage_tags[6].tile;
  assign row_slot       = stage_tags[6].slot;
  assign row_mask       = stage_tags[6].mask;
  assign row_batch_last = stage_tags[6].batch_last;

  assign busy = running | (|stage_valid) | load_valid;

endmodule
