// ============================================================================
// credit_drop_count.sv : result credits that a reset drops beside each tile
// ============================================================================

// Counted so that a run shows that its resets met result traffic
module credit_drop_count (
  input  logic clk,
  input  logic reset,
  input  logic credit_return
);

  int dropped = 0;

  always_ff @(posedge clk) begin
    if (reset && credit_return) begin
      dropped <= dropped + 1;
    end
  end

  final begin
    $display("reset_ports: %m: %0d credits dropped in reset", dropped);
  end

endmodule

bind result_tile_register credit_drop_count u_credit_drop_count (
  .clk           (clk),
  .reset         (reset),
  .credit_return (credit_return)
);
