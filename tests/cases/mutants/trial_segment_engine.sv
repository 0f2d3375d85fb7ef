// ============================================================================
// trial_segment_engine.sv : segment engine behind the reset guard
// ============================================================================

module trial_segment_engine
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

  logic design_rst_n;

  reset_minimum u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .design_rst_n (design_rst_n)
  );

  segment_engine dut (
    .clk                (clk),
    .rst_n              (design_rst_n),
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

endmodule
