// ============================================================================
// dispatch_port.sv : dispatch port registers, packet decode, write sequencing
// ============================================================================

module dispatch_port
  import sbe_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,

  // ---------------------------------------------------------------- tile port
  input  logic                               dispatch_valid,
  input  logic                               dispatch_header,
  input  logic [127:0]                       dispatch_data,
  output logic                               dispatch_credit,

  // ---------------------------------------------------------------- buffer release from the array
  input  logic                               buffer_release,
  input  logic                               buffer_release_id,

  // ---------------------------------------------------------------- row buffer writes
  output logic                               row_write_enable,
  output logic                               row_write_buffer,
  output logic [7:0]                         row_write_address,

  // ---------------------------------------------------------------- weight and scale loads
  output logic                               weight_write_enable,
  output logic                               weight_write_slot,
  output logic [7:0]                         weight_write_address,
  output logic                               scale_beat_valid,
  output logic                               scale_beat_slot,
  output logic [3:0]                         scale_beat_index,
  output logic [127:0]                       beat_data,

  // ---------------------------------------------------------------- batches held in the buffers
  output logic [1:0]                         batch_written,
  output logic [1:0][ARRAY_ROWS-1:0]         batch_mask,
  output logic [1:0][4:0]                    batch_rows,
  output logic [1:0][ARRAY_ROWS-1:0][4:0]    batch_lengths,
  output logic [1:0]                         batch_slot,

  output logic                               busy
);

  typedef enum logic [1:0] {
    PAYLOAD_NONE,
    PAYLOAD_BATCH,
    PAYLOAD_WEIGHTS,
    PAYLOAD_SCALES
  } payload_t;

  // ---------------------------------------------------------------- port registers
  logic         port_valid;
  logic         port_header;
  logic [127:0] port_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= dispatch_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_header <= dispatch_header;
    port_data   <= dispatch_data;
  end

  assign beat_data = port_data;

  // ---------------------------------------------------------------- header decode
  logic                         header_taken;
  logic [1:0]                   header_kind;
  logic                         header_slot;
  logic [ARRAY_ROWS-1:0]        header_mask;
  logic [4:0]                   header_rows;
  logic [ARRAY_ROWS-1:0][4:0]   header_lengths;
  logic [ARRAY_ROWS-1:0]        header_nonempty;
  logic [8:0]                   header_beats;
  logic                         batch_header;

  assign header_taken = port_valid & port_header;
  assign header_kind  = port_data[DISPATCH_KIND_LSB +: 2];
  assign header_slot  = port_data[DISPATCH_SLOT_BIT];
  assign header_mask  = port_data[DISPATCH_VALID_LSB +: ARRAY_ROWS];
  assign header_rows  = port_data[DISPATCH_ROWS_LSB +: 5];
  assign batch_header = header_taken & (header_kind == DISPATCH_BATCH);

  // Segments outside the valid mask count as empty
  always_comb begin
    header_beats = '0;
    for (int segment = 0; segment < ARRAY_ROWS; segment++) begin
      header_lengths[segment]  = header_mask[segment] ? port_data[DISPATCH_LENGTH_LSB + 5*segment +: 5] : 5'd0;
      header_nonempty[segment] = (header_lengths[segment] != 5'd0);
      header_beats             = header_beats + {2'b00, header_lengths[segment], 2'b00};
    end
  end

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

  // ---------------------------------------------------------------- payload sequencing
  payload_t                   payload;
  logic [8:0]                 remaining;
  logic [7:0]                 load_beat;
  logic                       load_slot;
  logic                       write_buffer;
  logic [1:0]                 write_segment;
  logic [3:0]                 write_row;
  logic [1:0]                 write_beat;
  logic [ARRAY_ROWS-1:0]      write_nonempty;
  logic [ARRAY_ROWS-1:0][4:0] write_lengths;
  logic [ARRAY_ROWS-1:0]      later_nonempty;
  logic                       payload_beat;
  logic                       row_end;
  logic                       segment_end;
  logic                       payload_end;
  logic                       allocate_buffer;

  always_comb begin
    for (int segment = 0; segment < ARRAY_ROWS; segment++) begin
      later_nonempty[segment] = write_nonempty[segment] & (2'(segment) > write_segment);
    end
  end

  assign payload_beat = port_valid & ~port_header;
  assign row_end      = (write_beat == 2'd3);
  assign segment_end  = row_end & ({1'b0, write_row} == write_lengths[write_segment] - 5'd1);
  assign payload_end  = payload_beat & (remaining == 9'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      payload      <= PAYLOAD_NONE;
      remaining    <= '0;
      write_buffer <= 1'b0;
    end else begin
      if (header_taken) begin
        case (header_kind)
          DISPATCH_BATCH: begin
            payload   <= (header_beats == '0) ? PAYLOAD_NONE : PAYLOAD_BATCH;
            remaining <= header_beats;
          end
          DISPATCH_WEIGHTS: begin
            payload   <= PAYLOAD_WEIGHTS;
            remaining <= 9'(WEIGHT_BEATS);
          end
          DISPATCH_SCALES: begin
            payload   <= PAYLOAD_SCALES;
            remaining <= 9'(SCALE_BEATS);
          end
          default: begin
            payload   <= PAYLOAD_NONE;
            remaining <= '0;
          end
        endcase
      end else if (payload_beat & (payload != PAYLOAD_NONE)) begin
        remaining <= remaining - 1'b1;
        if (payload_end) begin
          payload <= PAYLOAD_NONE;
        end
      end
      if (batch_header) begin
        write_buffer <= allocate_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_taken) begin
      load_slot      <= header_slot;
      load_beat      <= '0;
      write_segment  <= lowest_set(header_nonempty);
      write_row      <= '0;
      write_beat     <= '0;
      write_nonempty <= header_nonempty;
      write_lengths  <= header_lengths;
    end else if (payload_beat) begin
      load_beat  <= load_beat + 1'b1;
      write_beat <= write_beat + 1'b1;
      if (segment_end) begin
        write_segment <= lowest_set(later_nonempty);
        write_row     <= '0;
      end else if (row_end) begin
        write_row <= write_row + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- write ports
  // The beat in the port register reaches its macro at the next edge.
  assign row_write_enable     = payload_beat & (payload == PAYLOAD_BATCH);
  assign row_write_buffer     = write_buffer;
  assign row_write_address    = {write_segment, write_row, write_beat};
  assign weight_write_enable  = payload_beat & (payload == PAYLOAD_WEIGHTS);
  assign weight_write_slot    = load_slot;
  assign weight_write_address = load_beat;
  assign scale_beat_valid     = payload_beat & (payload == PAYLOAD_SCALES);
  assign scale_beat_slot      = load_slot;
  assign scale_beat_index     = load_beat[3:0];

  // ---------------------------------------------------------------- buffer state
  // Buffers are filled in turn and released in the same order by the array.
  logic       next_buffer;
  logic [1:0] allocated;
  logic       release_pulse;

  assign allocate_buffer = next_buffer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_buffer   <= 1'b0;
      allocated     <= '0;
      batch_written <= '0;
      release_pulse <= 1'b0;
    end else begin
      release_pulse <= buffer_release;
      if (batch_header) begin
        next_buffer <= ~next_buffer;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (batch_header & (allocate_buffer == 1'(buffer))) begin
          allocated[buffer]     <= 1'b1;
          batch_written[buffer] <= (header_beats == '0);
        end else begin
          if (buffer_release & (buffer_release_id == 1'(buffer))) begin
            allocated[buffer]     <= 1'b0;
            batch_written[buffer] <= 1'b0;
          end
          if (payload_end & (payload == PAYLOAD_BATCH) & (write_buffer == 1'(buffer))) begin
            batch_written[buffer] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (batch_header & (allocate_buffer == 1'(buffer))) begin
        batch_mask[buffer]    <= header_mask;
        batch_rows[buffer]    <= (header_rows == 5'd0) ? 5'd1 : header_rows;
        batch_lengths[buffer] <= header_lengths;
        batch_slot[buffer]    <= header_slot;
      end
    end
  end

  assign dispatch_credit = release_pulse;
  assign busy            = port_valid | (payload != PAYLOAD_NONE) | (allocated != '0);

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

  // Exactly one cycle from the port register to the row-buffer write.
  row_beat_written : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    (payload_beat & (payload == PAYLOAD_BATCH)) |-> row_write_enable)
    else $error("batch beat in the port register not written to the row buffer");

  payload_expected : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    payload_beat |-> (payload != PAYLOAD_NONE))
    else $error("dispatch beat outside a packet");

  buffer_free : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    batch_header |-> ~allocated[allocate_buffer])
    else $error("batch dispatched with no free row buffer");

endmodule
