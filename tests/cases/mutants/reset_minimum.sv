// ============================================================================
// reset_minimum.sv : stretches every reset to its minimum length
// ============================================================================

// A reset shorter than 16 cycles leaves the design's state undefined, so the
// equivalence trial sees the design only through this guard, which holds
// rst_n low for 15 cycles after every cycle in which it is low.
module reset_minimum #(
  parameter int CYCLES = 16
) (
  input  logic clk,
  input  logic rst_n,
  output logic design_rst_n
);

  logic [4:0] remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 5'(CYCLES - 1);
    end else if (remaining != 5'd0) begin
      remaining <= remaining - 5'd1;
    end
  end

  assign design_rst_n = rst_n & (remaining == 5'd0);

endmodule
