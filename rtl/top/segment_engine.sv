// ============================================================================
// segment_engine.sv : length-binned segment multiply engine, top level
// ============================================================================

module segment_engine
  import sbe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // ---------------------------------------------------------------- segment stream
  input  logic                       seg_in_valid,
  output logic                       seg_in_ready,
  input  logic [127:0]               seg_in_data,

  // ---------------------------------------------------------------- results
  output logic                       res_out_valid,
  input  logic                       res_out_ready,
  output logic [127:0]               res_out_data,
  output logic [15:0]                res_out_segment_id,
  output logic [2:0]                 res_out_chunk,
  output logic                       res_out_error,

  // ---------------------------------------------------------------- scan
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------- reset
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  // ---------------------------------------------------------------- scan
  // Chains are inserted and stitched in layout, so the RTL leaves the scan
  // inputs unread and ties the outputs low
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // ---------------------------------------------------------------- segment input
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_take;

  segment_input_port u_input_port (
    .clk             (clk),
    .reset           (reset),
    .reset_request_n (rst_n),
    .scan_en         (scan_en),
    .seg_in_valid    (seg_in_valid),
    .seg_in_ready    (seg_in_ready),
    .seg_in_data     (seg_in_data),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_take       (head_take)
  );

  // ---------------------------------------------------------------- bucketing
  logic [BEATS_PER_ROW-1:0]                store_write;
  logic [7:0]                              store_write_address;
  logic                                    forward_valid;
  logic                                    forward_header;
  logic [1:0]                              forward_tile;
  logic [127:0]                            forward_data;
  logic [TILES-1:0][SLOTS-1:0][GROUPS-1:0] slot_serves;
  logic [BINS-1:0]                         bin_full;
  logic [BINS-1:0]                         bin_partial;
  logic [3:0]                              dispatch_bin;
  logic [2:0]                              bin_ready_count;
  logic                                    pop_valid;
  logic [15:0]                             pop_id;
  logic [4:0]                              pop_length;
  logic [5:0]                              pop_chunk;
  logic [5:0]                              link_chunk;
  logic [5:0]                              link_next;
  logic                                    free_valid;
  logic [5:0]                              free_chunk;
  logic [GROUPS-1:0]                       group_can_dispatch;
  logic                                    engine_quiet;
  logic                                    error_push;
  logic [15:0]                             error_id;
  logic                                    error_room;

  bucketing_unit u_bucketing (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_take           (head_take),
    .store_write         (store_write),
    .store_write_address (store_write_address),
    .forward_valid       (forward_valid),
    .forward_header      (forward_header),
    .forward_tile        (forward_tile),
    .forward_data        (forward_data),
    .slot_serves         (slot_serves),
    .bin_full            (bin_full),
    .bin_partial         (bin_partial),
    .dispatch_bin        (dispatch_bin),
    .bin_ready_count     (bin_ready_count),
    .pop_valid           (pop_valid),
    .pop_id              (pop_id),
    .pop_length          (pop_length),
    .pop_chunk           (pop_chunk),
    .link_chunk          (link_chunk),
    .link_next           (link_next),
    .free_valid          (free_valid),
    .free_chunk          (free_chunk),
    .group_can_dispatch  (group_can_dispatch),
    .engine_quiet        (engine_quiet),
    .error_push          (error_push),
    .error_id            (error_id),
    .error_room          (error_room)
  );

  // ---------------------------------------------------------------- bin store
  logic [BEATS_PER_ROW-1:0] store_read;
  logic [7:0]               store_read_address;
  logic [127:0]             store_read_data [BEATS_PER_ROW];

  bin_store u_bin_store (
    .clk           (clk),
    .write_enable  (store_write),
    .write_address (store_write_address),
    .write_data    (head_data),
    .read_enable   (store_read),
    .read_address  (store_read_address),
    .read_data     (store_read_data)
  );

  // ---------------------------------------------------------------- dispatch
  logic             batch_push;
  logic [1:0]       batch_tile;
  logic [15:0]      batch_id [ARRAY_ROWS];
  logic [TILES-1:0] batch_room;
  logic [TILES-1:0] tile_reset_n;
  logic [TILES-1:0] dispatch_valid;
  logic [TILES-1:0] dispatch_header;
  logic [127:0]     dispatch_data [TILES];
  logic [TILES-1:0] dispatch_credit;
  logic [TILES-1:0] dispatch_idle;

  dispatch_unit u_dispatch (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .bin_full           (bin_full),
    .bin_partial        (bin_partial),
    .dispatch_bin       (dispatch_bin),
    .bin_ready_count    (bin_ready_count),
    .pop_valid          (pop_valid),
    .pop_id             (pop_id),
    .pop_length         (pop_length),
    .pop_chunk          (pop_chunk),
    .link_chunk         (link_chunk),
    .link_next          (link_next),
    .free_valid         (free_valid),
    .free_chunk         (free_chunk),
    .slot_serves        (slot_serves),
    .group_can_dispatch (group_can_dispatch),
    .engine_quiet       (engine_quiet),
    .forward_valid      (forward_valid),
    .forward_header     (forward_header),
    .forward_tile       (forward_tile),
    .forward_data       (forward_data),
    .store_write        (store_write),
    .store_read         (store_read),
    .store_read_address (store_read_address),
    .store_read_data    (store_read_data),
    .batch_push         (batch_push),
    .batch_tile         (batch_tile),
    .batch_id           (batch_id),
    .batch_room         (batch_room),
    .tile_reset_n       (tile_reset_n),
    .dispatch_valid     (dispatch_valid),
    .dispatch_header    (dispatch_header),
    .dispatch_data      (dispatch_data),
    .dispatch_credit    (dispatch_credit),
    .dispatch_idle      (dispatch_idle)
  );

  // ---------------------------------------------------------------- result collection
  logic [TILES-1:0] result_valid;
  logic [63:0]      result_data [TILES];
  logic [1:0]       result_slot [TILES];
  logic [3:0]       result_quarter [TILES];
  logic [TILES-1:0] result_last;
  logic [TILES-1:0] result_credit;

  result_collector u_collector (
    .clk                (clk),
    .reset              (reset),
    .reset_request_n    (rst_n),
    .scan_en            (scan_en),
    .result_valid       (result_valid),
    .result_data        (result_data),
    .result_slot        (result_slot),
    .result_quarter     (result_quarter),
    .result_last        (result_last),
    .result_credit      (result_credit),
    .batch_push         (batch_push),
    .batch_tile         (batch_tile),
    .batch_id           (batch_id),
    .batch_room         (batch_room),
    .error_push         (error_push),
    .error_id           (error_id),
    .error_room         (error_room),
    .res_out_valid      (res_out_valid),
    .res_out_ready      (res_out_ready),
    .res_out_data       (res_out_data),
    .res_out_segment_id (res_out_segment_id),
    .res_out_chunk      (res_out_chunk),
    .res_out_error      (res_out_error)
  );

  // ---------------------------------------------------------------- multiply tiles
  // Scan outputs stay open here because the chains are stitched in layout
  /* verilator lint_off PINCONNECTEMPTY */
  multiply_tile u_tile_nw (
    .clk             (clk),
    .rst_n           (tile_reset_n[TILE_NW]),
    .dispatch_valid  (dispatch_valid[TILE_NW]),
    .dispatch_header (dispatch_header[TILE_NW]),
    .dispatch_data   (dispatch_data[TILE_NW]),
    .dispatch_credit (dispatch_credit[TILE_NW]),
    .dispatch_idle   (dispatch_idle[TILE_NW]),
    .result_valid    (result_valid[TILE_NW]),
    .result_data     (result_data[TILE_NW]),
    .result_slot     (result_slot[TILE_NW]),
    .result_quarter  (result_quarter[TILE_NW]),
    .result_last     (result_last[TILE_NW]),
    .result_credit   (result_credit[TILE_NW]),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  multiply_tile u_tile_sw (
    .clk             (clk),
    .rst_n           (tile_reset_n[TILE_SW]),
    .dispatch_valid  (dispatch_valid[TILE_SW]),
    .dispatch_header (dispatch_header[TILE_SW]),
    .dispatch_data   (dispatch_data[TILE_SW]),
    .dispatch_credit (dispatch_credit[TILE_SW]),
    .dispatch_idle   (dispatch_idle[TILE_SW]),
    .result_valid    (result_valid[TILE_SW]),
    .result_data     (result_data[TILE_SW]),
    .result_slot     (result_slot[TILE_SW]),
    .result_quarter  (result_quarter[TILE_SW]),
    .result_last     (result_last[TILE_SW]),
    .result_credit   (result_credit[TILE_SW]),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  multiply_tile u_tile_ne (
    .clk             (clk),
    .rst_n           (tile_reset_n[TILE_NE]),
    .dispatch_valid  (dispatch_valid[TILE_NE]),
    .dispatch_header (dispatch_header[TILE_NE]),
    .dispatch_data   (dispatch_data[TILE_NE]),
    .dispatch_credit (dispatch_credit[TILE_NE]),
    .dispatch_idle   (dispatch_idle[TILE_NE]),
    .result_valid    (result_valid[TILE_NE]),
    .result_data     (result_data[TILE_NE]),
    .result_slot     (result_slot[TILE_NE]),
    .result_quarter  (result_quarter[TILE_NE]),
    .result_last     (result_last[TILE_NE]),
    .result_credit   (result_credit[TILE_NE]),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  multiply_tile u_tile_se (
    .clk             (clk),
    .rst_n           (tile_reset_n[TILE_SE]),
    .dispatch_valid  (dispatch_valid[TILE_SE]),
    .dispatch_header (dispatch_header[TILE_SE]),
    .dispatch_data   (dispatch_data[TILE_SE]),
    .dispatch_credit (dispatch_credit[TILE_SE]),
    .dispatch_idle   (dispatch_idle[TILE_SE]),
    .result_valid    (result_valid[TILE_SE]),
    .result_data     (result_data[TILE_SE]),
    .result_slot     (result_slot[TILE_SE]),
    .result_quarter  (result_quarter[TILE_SE]),
    .result_last     (result_last[TILE_SE]),
    .result_credit   (result_credit[TILE_SE]),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------- checks
  // Checks start once a reset has been taken, since a random start state breaks their invariants
  logic       checks_armed = 1'b0;
  logic [2:0] reset_run = 3'd0;

  // A random start fills the chain of reset registers with junk, so the reset
  // is trusted only after it has been seen for four edges in a row
  always_ff @(posedge clk) begin
    if (~reset_n_q) begin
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

  assert property (@(posedge clk) disable iff (~checks_armed) !rst_n |=> !seg_in_ready)
    else $error("segment input ready in the cycle after reset was requested");

  assert property (@(posedge clk) disable iff (~checks_armed) !reset_n_q |=> !seg_in_ready)
    else $error("segment input ready during reset");

  assert property (@(posedge clk) disable iff (~checks_armed) $rose(reset_n_q) && rst_n |=> seg_in_ready)
    else $error("segment input ready did not rise in the second cycle after reset");

endmodule
