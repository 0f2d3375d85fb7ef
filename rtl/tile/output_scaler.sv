// ============================================================================
// output_scaler.sv : 25-bit pooled sum times FP32 scale, BF16 result
// ============================================================================

module output_scaler #(
  parameter int POOL_WIDTH = 25
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // ---------------------------------------------------------------- pooled sums
  input  logic                  in_valid,
  input  logic [POOL_WIDTH-1:0] in_value,
  input  logic                  in_half,
  input  logic [1:0]            in_segment,
  input  logic [3:0]            in_quarter,
  input  logic [1:0]            in_lane,
  input  logic                  in_last,
  // Bits 31 and 63 are the scale signs, which pooling has already applied
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           scale_word,
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- results
  output logic                  out_valid,
  output logic [14:0]           out_value,
  output logic [1:0]            out_segment,
  output logic [3:0]            out_quarter,
  output logic [1:0]            out_lane,
  output logic                  out_last,

  output logic                  busy
);

  localparam int TAG_WIDTH     = 9;
  localparam int MANTISSA_BITS = 24;
  localparam int PRODUCT_BITS  = POOL_WIDTH + MANTISSA_BITS;
  localparam int HIGH_BITS     = POOL_WIDTH - 12;

  // Results are never negative, so only the 15 magnitude bits are carried
  localparam logic [14:0] BF16_ZERO     = 15'h0000;
  localparam logic [14:0] BF16_INFINITY = 15'h7F80;
  localparam logic [14:0] BF16_NAN      = 15'h7FC0;

  typedef enum logic [1:0] {
    RESULT_NUMBER,
    RESULT_ZERO,
    RESULT_INFINITY,
    RESULT_NAN
  } result_kind_t;

  logic [3:0] stage_valid;

  logic [TAG_WIDTH-1:0] a_tags;
  logic [TAG_WIDTH-1:0] b_tags;
  logic [TAG_WIDTH-1:0] c_tags;
  logic [TAG_WIDTH-1:0] d_tags;

  // ---------------------------------------------------------------- valid pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], in_valid};
    end
  end

  assign busy = (|stage_valid) | out_valid;

  // Data stages are clocked only while they carry a value
  logic [3:0] stage_clk;

  for (genvar stage = 0; stage < 4; stage++) begin : g_gate
    logic stage_enable;
    if (stage == 0) begin : g_first
      assign stage_enable = in_valid | ~reset_n;
    end else begin : g_later
      assign stage_enable = stage_valid[stage-1] | ~reset_n;
    end
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // ---------------------------------------------------------------- stage A: sum while the scale is read
  logic [POOL_WIDTH-1:0] a_value;
  logic                  a_half;

  always_ff @(posedge stage_clk[0]) begin
    a_value <= in_value;
    a_half  <= in_half;
    a_tags  <= {in_segment, in_quarter, in_lane, in_last};
  end

  // ---------------------------------------------------------------- stage B: classify, normalize the sum
  logic [30:0]              scale;
  logic [7:0]               scale_exponent;
  logic [22:0]              scale_fraction;
  logic [4:0]               leading_zeros;
  logic [POOL_WIDTH-1:0]    normalized;
  logic                     value_zero;
  result_kind_t             kind_next;

  assign scale          = a_half ? scale_word[62:32] : scale_word[30:0];
  assign scale_exponent = scale[30:23];
  assign scale_fraction = scale[22:0];
  assign value_zero     = (a_value == '0);

  always_comb begin
    leading_zeros = 5'(POOL_WIDTH - 1);
    for (int position = 0; position < POOL_WIDTH; position++) begin
      if (a_value[position]) begin
        leading_zeros = 5'(POOL_WIDTH - 1 - position);
      end
    end
  end

  assign normalized = a_value << leading_zeros;

  // Zero and subnormal scales give +0, a NaN scale or Inf times 0 the canonical NaN
  always_comb begin
    if (scale_exponent == 8'hFF) begin
      if ((scale_fraction != '0) || value_zero) begin
        kind_next = RESULT_NAN;
      end else begin
        kind_next = RESULT_INFINITY;
      end
    end else if ((scale_exponent == 8'h00) || value_zero) begin
      kind_next = RESULT_ZERO;
    end else begin
      kind_next = RESULT_NUMBER;
    end
  end

  logic [POOL_WIDTH-1:0]    b_normalized;
  logic [MANTISSA_BITS-1:0] b_mantissa;
  logic [8:0]               b_exponent;
  result_kind_t             b_kind;

  always_ff @(posedge stage_clk[1]) begin
    b_normalized   <= normalized;
    b_mantissa     <= {1'b1, scale_fraction};
    b_exponent     <= {1'b0, scale_exponent} + 9'(POOL_WIDTH - 1) - 9'(leading_zeros);
    b_kind         <= kind_next;
    b_tags         <= a_tags;
  end

  // ---------------------------------------------------------------- stage C: partial products
  logic [HIGH_BITS+11:0] c_high_high;
  logic [HIGH_BITS+11:0] c_high_low;
  logic [23:0]           c_low_high;
  logic [23:0]           c_low_low;
  logic [8:0]            c_exponent;
  result_kind_t          c_kind;

  always_ff @(posedge stage_clk[2]) begin
    c_high_high    <= b_normalized[POOL_WIDTH-1:12] * b_mantissa[23:12];
    c_high_low     <= b_normalized[POOL_WIDTH-1:12] * b_mantissa[11:0];
    c_low_high     <= b_normalized[11:0] * b_mantissa[23:12];
    c_low_low      <= b_normalized[11:0] * b_mantissa[11:0];
    c_exponent     <= b_exponent;
    c_kind         <= b_kind;
    c_tags         <= b_tags;
  end

  // ---------------------------------------------------------------- stage D: product sum
  logic [PRODUCT_BITS-1:0] product;
  logic [PRODUCT_BITS-1:0] d_product;
  logic [8:0]              d_exponent;
  result_kind_t            d_kind;

  assign product = (PRODUCT_BITS'(c_high_high) << 24)
                 + (PRODUCT_BITS'(c_high_low) << 12)
                 + (PRODUCT_BITS'(c_low_high) << 12)
                 + PRODUCT_BITS'(c_low_low);

  always_ff @(posedge stage_clk[3]) begin
    d_product      <= product;
    d_exponent     <= c_exponent;
    d_kind         <= c_kind;
    d_tags         <= c_tags;
  end

  // ---------------------------------------------------------------- stage E: round to nearest even
  // The product lies in [2^47, 2^49), so its top bit picks the exponent step.
  logic        product_top;
  logic [6:0]  kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic        carry;
  logic [6:0]  fraction;
  logic [9:0]  exponent;
  logic [14:0] result;

  // The hidden bit is always set, so only the fraction is kept and rounded
  assign product_top = d_product[PRODUCT_BITS-1];
  assign kept        = product_top ? d_product[PRODUCT_BITS-2:PRODUCT_BITS-8]
                                   : d_product[PRODUCT_BITS-3:PRODUCT_BITS-9];
  assign guard       = product_top ? d_product[PRODUCT_BITS-9] : d_product[PRODUCT_BITS-10];
  assign sticky      = product_top ? (d_product[PRODUCT_BITS-10:0] != '0)
                                   : (d_product[PRODUCT_BITS-11:0] != '0);
  assign round_up    = guard & (sticky | kept[0]);
  assign {carry, fraction} = {1'b0, kept} + 8'(round_up);
  assign exponent    = {1'b0, d_exponent} + 10'(product_top) + 10'(carry);

  always_comb begin
    case (d_kind)
      RESULT_ZERO:     result = BF16_ZERO;
      RESULT_INFINITY: result = BF16_INFINITY;
      RESULT_NAN:      result = BF16_NAN;
      default:         result = (exponent >= 10'd255) ? BF16_INFINITY : {exponent[7:0], fraction};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      out_value                                        <= result;
      {out_segment, out_quarter, out_lane, out_last}   <= d_tags;
    end
  end

endmodule
