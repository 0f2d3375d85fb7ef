// ============================================================================
// trial_multiply_tile.sv : multiply tile behind the reset guard
// ============================================================================

module trial_multiply_tile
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

  logic design_rst_n;

  reset_minimum u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .design_rst_n (design_rst_n)
  );

  multiply_tile dut (
    .clk             (clk),
    .rst_n           (design_rst_n),
    .dispatch_valid  (dispatch_valid),
    .dispatch_header (dispatch_header),
    .dispatch_data   (dispatch_data),
    .dispatch_credit (dispatch_credit),
    .dispatch_idle   (dispatch_idle),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_slot     (result_slot),
    .result_quarter  (result_quarter),
    .result_last     (result_last),
    .result_credit   (result_credit),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
