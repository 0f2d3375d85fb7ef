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

endmodule
