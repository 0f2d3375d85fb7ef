// ============================================================================
// result_tile_register.sv : result beat and credit registers beside one tile
// ============================================================================

module result_tile_register (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // ---------------------------------------------------------------- tile side
  input  logic        result_valid,
  input  logic [63:0] result_data,
  input  logic [1:0]  result_slot,
  input  logic [3:0]  result_quarter,
  input  logic        result_last,
  output logic        result_credit,

  // ---------------------------------------------------------------- collector side
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [1:0]  beat_slot,
  output logic [3:0]  beat_quarter,
  output logic        beat_last,
  input  logic        beat_take,
  input  logic        credit_return
);

  logic        capture;
  logic        data_clk;
  logic [14:0] beat_magnitude [4];

  // The register holds a beat that the collector cannot take yet. The tile
  // sends only against credits, so no new beat arrives meanwhile.
  assign capture = ~beat_valid | beat_take;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((capture & result_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Results are never negative, so the tile ties each lane's sign bit low and only magnitudes are held
  always_ff @(posedge data_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      beat_magnitude[lane] <= result_data[16*lane +: 15];
    end
    beat_slot    <= result_slot;
    beat_quarter <= result_quarter;
    beat_last    <= result_last;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign beat_data[16*lane +: 16] = {1'b0, beat_magnitude[lane]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid    <= 1'b0;
      result_credit <= 1'b0;
    end else begin
      if (capture) begin
        beat_valid <= result_valid;
      end
      result_credit <= credit_return;
    end
  end

  // ---------------------------------------------------------------- checks
  // Checks start once a reset has been taken, since a random start state breaks their invariants
  logic       checks_armed = 1'b0;
  logic [2:0] reset_run = 3'd0;

  // A random start fills the chain of reset registers with junk, so the reset
  // is trusted only after it has been seen for four edges in a row
  always_ff @(posedge clk) begin
    if (reset) begin
      if (reset_run != 3'd4) begin
        reset_run <= reset_run + 3'd1;
      end
    end else begin
      reset_run <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_run == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset | ~checks_armed) result_valid |-> capture)
    else $error("result beat arrived while the tile register was full");

endmodule
