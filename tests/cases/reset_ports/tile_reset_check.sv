// ============================================================================
// tile_reset_check.sv : tile pins and SRAM enables around reset
// ============================================================================

module tile_reset_check #(
  parameter int SRAMS = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             dispatch_valid,
  input  logic             result_credit,
  input  logic [SRAMS-1:0] sram_enable
);

  // rst_n as sampled at the last two edges
  logic reset_pin_1 = 1'b1;
  logic reset_pin_2 = 1'b1;

  always_ff @(posedge clk) begin
    reset_pin_1 <= rst_n;
    reset_pin_2 <= reset_pin_1;
  end

  // Armed after four low samples in a row, since a start from random state is not judged
  logic [2:0] reset_run = 3'd0;
  logic       armed     = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_run != 3'd4) begin
        reset_run <= reset_run + 3'd1;
      end
    end else begin
      reset_run <= 3'd0;
    end
    if (reset_run == 3'd4) begin
      armed <= 1'b1;
    end
  end

  // Transfers into the tile
  always_ff @(posedge clk) begin
    if (armed && !rst_n && (dispatch_valid || result_credit)) begin
      $error("%m: dispatch_valid %b, result_credit %b while the tile's rst_n is low",
             dispatch_valid, result_credit);
    end
  end

  // The port register took rst_n = 0 two edges ago, so the tile's registers
  // were cleared at the last edge and no SRAM may be enabled
  always_ff @(posedge clk) begin
    if (armed && !reset_pin_2 && sram_enable != '0) begin
      $error("%m: SRAM enables %b while the tile is in reset", sram_enable);
    end
  end

endmodule

// Weight SRAMs first (slot, bank), then row buffers (buffer, half), then scales
bind multiply_tile tile_reset_check #(
  .SRAMS (9)
) u_tile_reset_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .dispatch_valid  (dispatch_valid),
  .result_credit   (result_credit),
  .sram_enable     ({u_weights.g_slot[0].g_bank[0].u_sram.u_macro.ce_in,
                     u_weights.g_slot[0].g_bank[1].u_sram.u_macro.ce_in,
                     u_weights.g_slot[1].g_bank[0].u_sram.u_macro.ce_in,
                     u_weights.g_slot[1].g_bank[1].u_sram.u_macro.ce_in,
                     u_rows.g_buffer[0].g_half[0].u_sram.u_macro.ce_in,
                     u_rows.g_buffer[0].g_half[1].u_sram.u_macro.ce_in,
                     u_rows.g_buffer[1].g_half[0].u_sram.u_macro.ce_in,
                     u_rows.g_buffer[1].g_half[1].u_sram.u_macro.ce_in,
                     u_scales.u_sram.u_macro.ce_in})
);
