// ============================================================================
// processing_element.sv : INT8 multiply, accumulate and shadow register
// ============================================================================

module processing_element #(
  parameter int ACC_WIDTH = 22
) (
  input  logic                        product_clk,
  input  logic                        accumulate_clk,
  input  logic                        shadow_clk,
  input  logic signed [7:0]           activation,
  input  logic signed [7:0]           weight,
  input  logic                        accumulate_first,
  input  logic                        shadow_load,
  input  logic signed [ACC_WIDTH-1:0] shadow_in,
  output logic signed [ACC_WIDTH-1:0] shadow
);

  logic signed [15:0]          product;
  logic signed [ACC_WIDTH-1:0] accumulator;
  logic signed [ACC_WIDTH-1:0] addend;
  logic signed [ACC_WIDTH-1:0] sum;

  // Product register
  always_ff @(posedge product_clk) begin
    product <= activation * weight;
  end

  // Accumulator
  assign addend = accumulate_first ? '0 : accumulator;
  assign sum    = addend + {{(ACC_WIDTH-16){product[15]}}, product};

  always_ff @(posedge accumulate_clk) begin
    accumulator <= sum;
  end

  // Shadow register, shifted toward column 0 while pooling
  always_ff @(posedge shadow_clk) begin
    if (shadow_load) begin
      shadow <= sum;
    end else begin
      shadow <= shadow_in;
    end
  end

endmodule
