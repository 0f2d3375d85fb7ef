// ============================================================================
// fakeram_256x64_split.sv : 256x64 SRAM as a stored array and read register
// ============================================================================

// The read register of the SRAM model in models/ stands apart from its
// array, so that the equivalence checker compares the array at its pins
// and follows the read register as logic. The array is a box that returns
// the stored word at the address before a write.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] stored;

  sram_array_256x64 u_array (
    .clk        (clk),
    .write      (ce_in & we_in),
    .address    (addr_in),
    .write_data (wd_in),
    .stored     (stored)
  );

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= stored;
    end
  end

endmodule
