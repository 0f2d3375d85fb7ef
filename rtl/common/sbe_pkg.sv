// ============================================================================
// sbe_pkg.sv : sizes and beat formats of the segment engine
// ============================================================================

package sbe_pkg;

`ifndef SBE_ARRAY_COLUMNS
`define SBE_ARRAY_COLUMNS 8
`endif

  // ---------------------------------------------------------------- sizes
  localparam int ARRAY_COLUMNS    = `SBE_ARRAY_COLUMNS;
  localparam int ARRAY_ROWS       = 4;
  localparam int CHANNELS         = 64;
  localparam int ROW_BYTES        = 64;
  localparam int MAX_ROWS         = 16;
  localparam int GROUPS           = 4;
  localparam int CLASSES          = 4;
  localparam int BINS             = GROUPS * CLASSES;
  localparam int TILES            = 4;
  localparam int SLOTS            = 2;
  localparam int CHANNEL_TILES    = CHANNELS / ARRAY_COLUMNS;
  localparam int BEATS_PER_ROW    = 4;
  localparam int CHUNK_ROWS       = 4;
  localparam int STORE_CHUNKS     = 64;
  localparam int DESCRIPTORS      = 64;
  localparam int WEIGHT_BEATS     = 256;
  localparam int SCALE_BEATS      = 16;
  localparam int RESULT_CREDITS   = 4;
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS  = 8;
  localparam int RESET_CYCLES     = 16;

  // ---------------------------------------------------------------- input stream header
  localparam logic [3:0] PACKET_SEGMENT   = 4'd0;
  localparam logic [3:0] PACKET_WEIGHTS   = 4'd1;
  localparam logic [3:0] PACKET_SCALES    = 4'd2;
  localparam logic [3:0] PACKET_THRESHOLD = 4'd3;
  localparam logic [3:0] PACKET_FLUSH     = 4'd4;

  localparam int HEADER_TYPE_LSB      = 0;
  localparam int HEADER_LENGTH_LSB    = 8;
  localparam int HEADER_GROUP_LSB     = 16;
  localparam int HEADER_TILE_LSB      = 18;
  localparam int HEADER_SLOT_BIT      = 20;
  localparam int HEADER_THRESHOLD_LSB = 32;
  localparam int HEADER_ID_LSB        = 32;

  // Reset values of the three length thresholds of every group
  localparam logic [4:0] THRESHOLD_0_RESET = 5'd4;
  localparam logic [4:0] THRESHOLD_1_RESET = 5'd8;
  localparam logic [4:0] THRESHOLD_2_RESET = 5'd12;

  // ---------------------------------------------------------------- tile dispatch header
  localparam logic [1:0] DISPATCH_BATCH   = 2'd0;
  localparam logic [1:0] DISPATCH_WEIGHTS = 2'd1;
  localparam logic [1:0] DISPATCH_SCALES  = 2'd2;

  localparam int DISPATCH_KIND_LSB    = 0;
  localparam int DISPATCH_SLOT_BIT    = 2;
  localparam int DISPATCH_VALID_LSB   = 4;
  localparam int DISPATCH_ROWS_LSB    = 8;
  localparam int DISPATCH_LENGTH_LSB  = 16;

  // Tile names in the order of the header's tile field
  localparam int TILE_NW = 0;
  localparam int TILE_SW = 1;
  localparam int TILE_NE = 2;
  localparam int TILE_SE = 3;

endpackage
