// ============================================================================
// bin_store.sv : four 256x128 SRAMs holding the binned segment rows
// ============================================================================

module bin_store
  import sbe_pkg::*;
(
  input  logic                     clk,

  // ---------------------------------------------------------------- input writes
  input  logic [BEATS_PER_ROW-1:0] write_enable,
  input  logic [7:0]               write_address,
  input  logic [127:0]             write_data,

  // ---------------------------------------------------------------- dispatch reads
  input  logic [BEATS_PER_ROW-1:0] read_enable,
  input  logic [7:0]               read_address,
  output logic [127:0]             read_data [BEATS_PER_ROW]
);

  // Beat j of every row lives in SRAM j. A write wins over a read of the same
  // SRAM, and the dispatch unit retries the read in the next cycle.
  for (genvar beat = 0; beat < BEATS_PER_ROW; beat++) begin : g_bank
    sram_256x128 u_bank (
      .clk          (clk),
      .enable       (write_enable[beat] | read_enable[beat]),
      .write_enable (write_enable[beat]),
      .address      (write_enable[beat] ? write_address : read_address),
      .write_data   (write_data),
      .read_data    (read_data[beat])
    );
  end

  // ---------------------------------------------------------------- checks
  assert property (@(posedge clk) (write_enable & read_enable) == '0)
    else $error("bin store read issued against a write");

endmodule
