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

endmodule
