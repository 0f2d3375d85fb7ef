// ============================================================================
// multiply_tile.sv : hardened INT8 multiply partition
// ============================================================================

module multiply_tile
  import sbe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // ---------------------------------------------------------------- dispatch
  input  logic                        dispatch_valid,
  input  logic                        dispatch_header,
  input  logic [127:0]                dispatch_data,
  output logic                        dispatch_credit,
  output logic                        dispatch_idle,

  // ---------------------------------------------------------------- results
  output logic                        result_valid,
  output logic [63:0]                 result_data,
  output logic [1:0]                  result_slot,
  output logic [3:0]                  result_quarter,
  output logic                        result_last,
  input  logic                        result_credit,

  // ---------------------------------------------------------------- scan
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int TILE_BITS  = $clog2(CHANNEL_TILES);
  localparam int ACC_WIDTH  = 22;
  localparam int POOL_WIDTH = 25;

  // ---------------------------------------------------------------- reset port register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------- dispatch port
  logic                             buffer_release;
  logic                             buffer_release_id;
  logic                             row_write_enable;
  logic                             row_write_buffer;
  logic [7:0]                       row_write_address;
  logic                             weight_write_enable;
  logic                             weight_write_slot;
  logic [7:0]                       weight_write_address;
  logic                             scale_beat_valid;
  logic                             scale_beat_slot;
  logic [3:0]                       scale_beat_index;
  logic [127:0]                     beat_data;
  logic [1:0]                       batch_written;
  logic [1:0][ARRAY_ROWS-1:0]       batch_mask;
  logic [1:0][4:0]                  batch_rows;
  logic [1:0][ARRAY_ROWS-1:0][4:0]  batch_lengths;
  logic [1:0]                       batch_slot;
  logic                             dispatch_busy;

  dispatch_port u_dispatch (
    .clk                  (clk),
    .reset_n              (reset_n),
    .dispatch_valid       (dispatch_valid),
    .dispatch_header      (dispatch_header),
    .dispatch_data        (dispatch_data),
    .dispatch_credit      (dispatch_credit),
    .buffer_release       (buffer_release),
    .buffer_release_id    (buffer_release_id),
    .row_write_enable     (row_write_enable),
    .row_write_buffer     (row_write_buffer),
    .row_write_address    (row_write_address),
    .weight_write_enable  (weight_write_enable),
    .weight_write_slot    (weight_write_slot),
    .weight_write_address (weight_write_address),
    .scale_beat_valid     (scale_beat_valid),
    .scale_beat_slot      (scale_beat_slot),
    .scale_beat_index     (scale_beat_index),
    .beat_data            (beat_data),
    .batch_written        (batch_written),
    .batch_mask           (batch_mask),
    .batch_rows           (batch_rows),
    .batch_lengths        (batch_lengths),
    .batch_slot           (batch_slot),
    .busy                 (dispatch_busy)
  );

  // ---------------------------------------------------------------- row buffers
  logic                      row_read_enable;
  logic                      row_read_buffer;
  logic [7:0]                row_read_address;
  logic [127:0]              row_read_data;

  row_buffer u_rows (
    .clk           (clk),
    .reset_n       (reset_n),
    .write_enable  (row_write_enable),
    .write_buffer  (row_write_buffer),
    .write_address (row_write_address),
    .write_data    (beat_data),
    .read_enable   (row_read_enable),
    .read_buffer   (row_read_buffer),
    .read_address  (row_read_address),
    .read_data     (row_read_data)
  );

  // ---------------------------------------------------------------- array sequencer
  logic                             scale_busy;
  logic                             drain_pending;
  logic [ARRAY_ROWS-1:0][7:0]       activation;
  logic                             weight_read_enable;
  logic                             weight_read_slot;
  logic [5:0]                       weight_read_input;
  logic [TILE_BITS-1:0]             weight_read_tile;
  logic                             product_enable;
  logic                             accumulate_enable;
  logic                             accumulate_first;
  logic                             shadow_load;
  logic                             row_first;
  logic                             row_last;
  logic [TILE_BITS-1:0]             row_tile;
  logic                             row_slot;
  logic [ARRAY_ROWS-1:0]            row_mask;
  logic                             row_batch_last;
  logic                             sequencer_busy;

  array_sequencer u_sequencer (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .batch_written      (batch_written),
    .batch_mask         (batch_mask),
    .batch_rows         (batch_rows),
    .batch_lengths      (batch_lengths),
    .batch_slot         (batch_slot),
    .scale_busy         (scale_busy),
    .drain_pending      (drain_pending),
    .buffer_release     (buffer_release),
    .buffer_release_id  (buffer_release_id),
    .row_read_enable    (row_read_enable),
    .row_read_buffer    (row_read_buffer),
    .row_read_address   (row_read_address),
    .row_read_data      (row_read_data),
    .activation         (activation),
    .weight_read_enable (weight_read_enable),
    .weight_read_slot   (weight_read_slot),
    .weight_read_input  (weight_read_input),
    .weight_read_tile   (weight_read_tile),
    .product_enable     (product_enable),
    .accumulate_enable  (accumulate_enable),
    .accumulate_first   (accumulate_first),
    .shadow_load        (shadow_load),
    .row_first          (row_first),
    .row_last           (row_last),
    .row_tile           (row_tile),
    .row_slot           (row_slot),
    .row_mask           (row_mask),
    .row_batch_last     (row_batch_last),
    .busy               (sequencer_busy)
  );

  // ---------------------------------------------------------------- weight store
  logic [ARRAY_COLUMNS-1:0][7:0] weight;

  weight_store u_weights (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .write_enable  (weight_write_enable),
    .write_slot    (weight_write_slot),
    .write_address (weight_write_address),
    .write_data    (beat_data),
    .read_enable   (weight_read_enable),
    .read_slot     (weight_read_slot),
    .read_input    (weight_read_input),
    .read_tile     (weight_read_tile),
    .weight        (weight)
  );

  // ---------------------------------------------------------------- multiply array
  logic                                 shadow_shift;
  logic [ARRAY_ROWS-1:0][ACC_WIDTH-1:0] shadow_head;

  mac_array #(
    .ACC_WIDTH (ACC_WIDTH)
  ) u_array (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .activation        (activation),
    .weight            (weight),
    .product_enable    (product_enable),
    .accumulate_enable (accumulate_enable),
    .accumulate_first  (accumulate_first),
    .shadow_load       (shadow_load),
    .shadow_shift      (shadow_shift),
    .shadow_head       (shadow_head)
  );

  // ---------------------------------------------------------------- pooling
  logic [ARRAY_COLUMNS-1:0] row_signs;
  logic                     credit_available;
  logic                     credit_reserve;
  logic                     drain_valid;
  logic [POOL_WIDTH-1:0]    drain_value;
  logic [5:0]               drain_channel;
  logic                     drain_slot;
  logic [1:0]               drain_segment;
  logic                     drain_last;
  logic                     pooling_busy;

  pooling_unit #(
    .ACC_WIDTH  (ACC_WIDTH),
    .POOL_WIDTH (POOL_WIDTH)
  ) u_pooling (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .shadow_load      (shadow_load),
    .row_first        (row_first),
    .row_last         (row_last),
    .row_tile         (row_tile),
    .row_slot         (row_slot),
    .row_mask         (row_mask),
    .row_batch_last   (row_batch_last),
    .row_signs        (row_signs),
    .shadow_head      (shadow_head),
    .shadow_shift     (shadow_shift),
    .credit_available (credit_available),
    .credit_reserve   (credit_reserve),
    .drain_valid      (drain_valid),
    .drain_value      (drain_value),
    .drain_channel    (drain_channel),
    .drain_slot       (drain_slot),
    .drain_segment    (drain_segment),
    .drain_last       (drain_last),
    .drain_pending    (drain_pending),
    .busy             (pooling_busy)
  );

  // ---------------------------------------------------------------- scale store
  logic [63:0] scale_word;

  scale_store u_scales (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .beat_valid   (scale_beat_valid),
    .beat_slot    (scale_beat_slot),
    .beat_index   (scale_beat_index),
    .beat_data    (beat_data),
    .read_enable  (drain_valid),
    .read_slot    (drain_slot),
    .read_pair    (drain_channel[5:1]),
    .read_word    (scale_word),
    .sign_slot    (row_slot),
    .sign_tile    (row_tile),
    .signs        (row_signs),
    .busy         (scale_busy)
  );

  // ---------------------------------------------------------------- output scaler
  logic        scaled_valid;
  logic [14:0] scaled_value;
  logic [1:0]  scaled_segment;
  logic [3:0]  scaled_quarter;
  logic [1:0]  scaled_lane;
  logic        scaled_last;
  logic        scaler_busy;

  output_scaler #(
    .POOL_WIDTH (POOL_WIDTH)
  ) u_scaler (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .in_valid    (drain_valid),
    .in_value    (drain_value),
    .in_half     (drain_channel[0]),
    .in_segment  (drain_segment),
    .in_quarter  (drain_channel[5:2]),
    .in_lane     (drain_channel[1:0]),
    .in_last     (drain_last),
    .scale_word  (scale_word),
    .out_valid   (scaled_valid),
    .out_value   (scaled_value),
    .out_segment (scaled_segment),
    .out_quarter (scaled_quarter),
    .out_lane    (scaled_lane),
    .out_last    (scaled_last),
    .busy        (scaler_busy)
  );

  // ---------------------------------------------------------------- result port
  logic result_busy;

  result_port u_results (
    .clk              (clk),
    .reset_n          (reset_n),
    .value_valid      (scaled_valid),
    .value            (scaled_value),
    .value_segment    (scaled_segment),
    .value_quarter    (scaled_quarter),
    .value_lane       (scaled_lane),
    .value_last       (scaled_last),
    .result_credit    (result_credit),
    .credit_reserve   (credit_reserve),
    .credit_available (credit_available),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_slot      (result_slot),
    .result_quarter   (result_quarter),
    .result_last      (result_last),
    .busy             (result_busy)
  );

  // ---------------------------------------------------------------- idle register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatch_idle <= 1'b0;
    end else begin
      dispatch_idle <= ~(dispatch_busy | sequencer_busy | pooling_busy | scaler_busy | result_busy | scale_busy);
    end
  end

  // ---------------------------------------------------------------- scan
  // Chains are stitched in layout, so scan_in has no load here.
  assign scan_out = '0;

endmodule
