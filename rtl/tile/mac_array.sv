// ============================================================================
// mac_array.sv : output-stationary INT8 array with shadow accumulators
// ============================================================================

module mac_array
  import sbe_pkg::*;
#(
  parameter int ACC_WIDTH = 22
) (
  input  logic                                         clk,
  input  logic                                         reset_n,
  input  logic                                         scan_en,
  input  logic [ARRAY_ROWS-1:0][7:0]                   activation,
  input  logic [ARRAY_COLUMNS-1:0][7:0]                weight,
  input  logic                                         product_enable,
  input  logic                                         accumulate_enable,
  input  logic                                         accumulate_first,
  input  logic                                         shadow_load,
  input  logic                                         shadow_shift,
  output logic [ARRAY_ROWS-1:0][ACC_WIDTH-1:0]         shadow_head
);

  logic product_gate_enable;
  logic accumulate_gate_enable;
  logic shadow_gate_enable;

  assign product_gate_enable    = product_enable | ~reset_n;
  assign accumulate_gate_enable = accumulate_enable | ~reset_n;
  assign shadow_gate_enable     = shadow_load | shadow_shift | ~reset_n;

  for (genvar row = 0; row < ARRAY_ROWS; row++) begin : g_row

    logic product_clk;
    logic accumulate_clk;
    logic shadow_clk;
    logic [ARRAY_COLUMNS:0][ACC_WIDTH-1:0] shadow_chain;

    // Clock gates, one set per array row
    clock_gate u_product_gate (
      .clk         (clk),
      .enable      (product_gate_enable),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
    );

    clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (accumulate_gate_enable),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk)
    );

    clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (shadow_gate_enable),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    assign shadow_chain[ARRAY_COLUMNS] = '0;
    assign shadow_head[row]            = shadow_chain[0];

    for (genvar column = 0; column < ARRAY_COLUMNS; column++) begin : g_column
      processing_element #(
        .ACC_WIDTH (ACC_WIDTH)
      ) u_pe (
        .product_clk      (product_clk),
        .accumulate_clk   (accumulate_clk),
        .shadow_clk       (shadow_clk),
        .activation       (activation[row]),
        .weight           (weight[column]),
        .accumulate_first (accumulate_first),
        .shadow_load      (shadow_load),
        .shadow_in        (shadow_chain[column+1]),
        .shadow           (shadow_chain[column])
      );
    end

  end

endmodule
