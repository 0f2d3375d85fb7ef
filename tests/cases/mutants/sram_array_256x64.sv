// ============================================================================
// sram_array_256x64.sv : stored array of the split 256x64 SRAM model
// ============================================================================

module sram_array_256x64 (
  input  logic        clk,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] stored
);

  logic [63:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (write) begin
      memory[address] <= write_data;
    end
  end

  assign stored = memory[address];

endmodule
