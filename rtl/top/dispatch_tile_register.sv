// ============================================================================
// dispatch_tile_register.sv : dispatch and reset registers beside one tile
// ============================================================================

module dispatch_tile_register (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // ---------------------------------------------------------------- spine side
  input  logic         spine_select,
  input  logic         spine_header,
  input  logic [127:0] spine_data,
  output logic         credit_pulse,
  output logic         idle,

  // ---------------------------------------------------------------- tile side
  output logic         tile_reset_n,
  output logic         dispatch_valid,
  output logic         dispatch_header,
  output logic [127:0] dispatch_data,
  input  logic         dispatch_credit,
  input  logic         dispatch_idle
);

  logic data_clk;

  // ---------------------------------------------------------------- reset copy
  always_ff @(posedge clk) begin
    tile_reset_n <= ~reset;
  end

  // ---------------------------------------------------------------- dispatch beat
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (spine_select | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dispatch_data <= spine_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_valid  <= 1'b0;
      dispatch_header <= 1'b0;
    end else begin
      dispatch_valid  <= spine_select;
      dispatch_header <= spine_select & spine_header;
    end
  end

  // ---------------------------------------------------------------- credit and idle
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_pulse <= 1'b0;
      idle         <= 1'b0;
    end else begin
      credit_pulse <= dispatch_credit;
      idle         <= dispatch_idle;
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

  assert property (@(posedge clk) disable iff (reset | ~checks_armed) spine_select |=> dispatch_valid)
    else $error("dispatch beat did not reach the tile register in one cycle");

endmodule
