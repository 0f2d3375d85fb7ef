// ============================================================================
// four_state_tb.sv : control outputs known after the minimum reset
// ============================================================================

module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import sbe_pkg::*;

  localparam int TILES        = 4;
  localparam int WATCH_CYCLES = 200;

  // ---------------------------------------------------------------- ports
  // Every register starts unknown, and the stream carries unknown data while
  // its valid is low
  logic                       clk           = 1'b0;
  logic                       rst_n         = 1'b0;
  logic                       seg_in_valid  = 1'b0;
  logic                       seg_in_ready;
  logic [127:0]               seg_in_data   = 'x;
  logic                       res_out_valid;
  logic                       res_out_ready = 1'b1;
  logic [127:0]               res_out_data;
  logic [15:0]                res_out_segment_id;
  logic [2:0]                 res_out_chunk;
  logic                       res_out_error;
  logic                       scan_en       = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in       = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  segment_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .seg_in_valid       (seg_in_valid),
    .seg_in_ready       (seg_in_ready),
    .seg_in_data        (seg_in_data),
    .res_out_valid      (res_out_valid),
    .res_out_ready      (res_out_ready),
    .res_out_data       (res_out_data),
    .res_out_segment_id (res_out_segment_id),
    .res_out_chunk      (res_out_chunk),
    .res_out_error      (res_out_error),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #0.4685 clk = ~clk;

  // ---------------------------------------------------------------- control outputs
  // The tiles' ports are read at their instances, which the RTL and the
  // netlists name alike
  logic [TILES-1:0] dispatch_credit;
  logic [TILES-1:0] dispatch_idle;
  logic [TILES-1:0] result_valid;

  assign dispatch_credit = {dut.u_tile_se.dispatch_credit, dut.u_tile_ne.dispatch_credit,
                            dut.u_tile_sw.dispatch_credit, dut.u_tile_nw.dispatch_credit};
  assign dispatch_idle   = {dut.u_tile_se.dispatch_idle, dut.u_tile_ne.dispatch_idle,
                            dut.u_tile_sw.dispatch_idle, dut.u_tile_nw.dispatch_idle};
  assign result_valid    = {dut.u_tile_se.result_valid, dut.u_tile_ne.result_valid,
                            dut.u_tile_sw.result_valid, dut.u_tile_nw.result_valid};

  // ---------------------------------------------------------------- run
  int unknown_cycles = 0;

  initial begin
    // The design's assertions are disabled by the registered reset, which is
    // itself unknown until the first edges have passed it along, so they
    // are held off until reset is released
    $assertoff(0);

    // Reset at its minimum length, then released at a falling edge
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $asserton(0);

    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown({seg_in_ready, res_out_valid, dispatch_credit, dispatch_idle, result_valid})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $error("cycle %0d after reset: seg_in_ready %b res_out_valid %b dispatch_credit %b dispatch_idle %b result_valid %b",
                 cycle, seg_in_ready, res_out_valid, dispatch_credit, dispatch_idle, result_valid);
        end
      end
    end

    if (unknown_cycles == 0) begin
      $display("four_state: every control output known in all %0d cycles after a reset of %0d cycles",
               WATCH_CYCLES, RESET_CYCLES);
    end else begin
      $display("four_state: control outputs unknown in %0d of %0d cycles after a reset of %0d cycles",
               unknown_cycles, WATCH_CYCLES, RESET_CYCLES);
    end
    $finish;
  end

endmodule
