// ============================================================================
// row_buffer.sv : two batch buffers of 256 activation beats
// ============================================================================

module row_buffer (
  input  logic         clk,
  input  logic         reset_n,

  // ---------------------------------------------------------------- writes from the port
  input  logic         write_enable,
  input  logic         write_buffer,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  // ---------------------------------------------------------------- reads for the array
  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  logic                  read_buffer_last;
  logic [1:0][127:0]     buffer_data;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer

    logic       writing;
    logic       reading;
    logic [7:0] address;

    assign writing = write_enable & (write_buffer == 1'(buffer));
    assign reading = read_enable & (read_buffer == 1'(buffer));
    assign address = writing ? write_address : read_address;

    // Each buffer is two 64-bit macros side by side
    for (genvar half = 0; half < 2; half++) begin : g_half
      sram_256x64 u_sram (
        .clk          (clk),
        .enable       (writing | reading),
        .write_enable (writing),
        .address      (address),
        .write_data   (write_data[64*half +: 64]),
        .read_data    (buffer_data[buffer][64*half +: 64])
      );
    end

  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_buffer_last <= read_buffer;
    end
  end

  assign read_data = buffer_data[read_buffer_last];

  // ---------------------------------------------------------------- checks
  // The checks arm at the first reset, so random power-up state before it is not judged.
  // Only assertions read this register, and synthesis removes it.
  /* verilator lint_off PROCASSINIT */
  logic       reset_seen = 1'b0;
  logic [2:0] reset_run = 3'd0;
  /* verilator lint_on PROCASSINIT */

  // A random start fills the chain of reset registers with junk, so the reset
  // is trusted only after it has been seen for four edges in a row
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      if (reset_run != 3'd4) begin
        reset_run <= reset_run + 3'd1;
      end
    end else begin
      reset_run <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_run == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  port_conflict : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    write_enable & read_enable |-> write_buffer != read_buffer)
    else $error("row buffer written and read in the same cycle");

endmodule
