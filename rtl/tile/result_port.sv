// ============================================================================
// result_port.sv : result beat packing, output registers, credits
// ============================================================================

module result_port
  import sbe_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // ---------------------------------------------------------------- scaled channels
  input  logic        value_valid,
  input  logic [14:0] value,
  input  logic [1:0]  value_segment,
  input  logic [3:0]  value_quarter,
  input  logic [1:0]  value_lane,
  input  logic        value_last,

  // ---------------------------------------------------------------- credits
  input  logic        result_credit,
  input  logic        credit_reserve,
  output logic        credit_available,

  // ---------------------------------------------------------------- tile outputs
  output logic        result_valid,
  output logic [63:0] result_data,
  output logic [1:0]  result_slot,
  output logic [3:0]  result_quarter,
  output logic        result_last,

  output logic        busy
);

  localparam int CREDIT_BITS = $clog2(RESULT_CREDITS + 1);

  // ---------------------------------------------------------------- credit counter
  // A credit is taken when the drain starts a beat, so a beat never waits at the output.
  logic                   credit_port;
  logic [CREDIT_BITS-1:0] credits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_port <= 1'b0;
      credits     <= CREDIT_BITS'(RESULT_CREDITS);
    end else begin
      credit_port <= result_credit;
      credits     <= credits + CREDIT_BITS'(credit_port) - CREDIT_BITS'(credit_reserve);
    end
  end

  assign credit_available = (credits != '0);

  // ---------------------------------------------------------------- beat packing
  logic [2:0][14:0] packed_lanes;

  always_ff @(posedge clk) begin
    if (value_valid & (value_lane != 2'd3)) begin
      packed_lanes[value_lane] <= value;
    end
  end

  // ---------------------------------------------------------------- output registers
  // Sign bits of the BF16 channels are always zero and are tied off.
  logic [3:0][14:0] result_magnitude;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid     <= 1'b0;
      result_magnitude <= '0;
      result_slot    <= '0;
      result_quarter <= '0;
      result_last    <= 1'b0;
    end else begin
      result_valid <= value_valid & (value_lane == 2'd3);
      if (value_valid & (value_lane == 2'd3)) begin
        result_magnitude <= {value, packed_lanes[2], packed_lanes[1], packed_lanes[0]};
        result_slot    <= value_segment;
        result_quarter <= value_quarter;
        result_last    <= value_last;
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign result_data[16*lane +: 16] = {1'b0, result_magnitude[lane]};
  end

  assign busy = result_valid;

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

  credit_overflow : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    credit_port & ~credit_reserve |-> credits < CREDIT_BITS'(RESULT_CREDITS))
    else $error("result credit returned with every credit already held");

  credit_underflow : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    credit_reserve |-> credits != '0)
    else $error("result beat started with no credit");

endmodule
