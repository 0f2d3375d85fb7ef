// ============================================================================
// weight_store.sv : two weight slots, two macros read alternately
// ============================================================================

module weight_store
  import sbe_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  // ---------------------------------------------------------------- weight load
  input  logic                                write_enable,
  input  logic                                write_slot,
  input  logic [7:0]                          write_address,
  input  logic [127:0]                        write_data,

  // ---------------------------------------------------------------- array read
  input  logic                                read_enable,
  input  logic                                read_slot,
  input  logic [5:0]                          read_input,
  input  logic [$clog2(CHANNEL_TILES)-1:0]    read_tile,
  output logic [ARRAY_COLUMNS-1:0][7:0]       weight
);

  localparam int TILE_BITS = $clog2(CHANNEL_TILES);

  // Word (k, w) holds w[k][8w..8w+7]. It lies in bank k[0]^w[0] at address {k, w[2:1]},
  // so one load beat writes both banks and a channel tile reads them in turn.
  logic [2:0] read_word;
  logic       read_bank;
  logic [7:0] read_address;
  logic       write_swap;

  if (ARRAY_COLUMNS == 8) begin : g_full_word
    assign read_word = 3'(read_tile);
  end else begin : g_half_word
    assign read_word = read_tile[TILE_BITS-1:1];
  end

  assign read_bank    = read_input[0] ^ read_word[0];
  assign read_address = {read_input, read_word[2:1]};
  assign write_swap   = write_address[2];

  logic [1:0][1:0][63:0] bank_data;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank

      logic        writing;
      logic        reading;
      logic [63:0] data;

      assign writing = write_enable & (write_slot == 1'(slot));
      assign reading = read_enable & (read_slot == 1'(slot)) & (read_bank == 1'(bank));
      assign data    = (write_swap ^ (bank == 1)) ? write_data[127:64] : write_data[63:0];

      sram_256x64 u_sram (
        .clk          (clk),
        .enable       (writing | reading),
        .write_enable (writing),
        .address      (writing ? write_address : read_address),
        .write_data   (data),
        .read_data    (bank_data[slot][bank])
      );

    end
  end

  // ---------------------------------------------------------------- output register
  logic        selected_valid;
  logic        selected_slot;
  logic        selected_bank;
  logic [63:0] selected_word;
  logic        weight_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      selected_slot <= read_slot;
      selected_bank <= read_bank;
    end
  end

  assign selected_word = bank_data[selected_slot][selected_bank];

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (selected_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  logic [8*ARRAY_COLUMNS-1:0] weight_next;

  if (ARRAY_COLUMNS == 8) begin : g_full_select
    assign weight_next = selected_word;
  end else begin : g_half_select
    logic selected_half;
    always_ff @(posedge clk) begin
      if (read_enable) begin
        selected_half <= read_tile[0];
      end
    end
    assign weight_next = selected_half ? selected_word[63:32] : selected_word[31:0];
  end

  always_ff @(posedge weight_clk) begin
    weight <= weight_next;
  end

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

  load_during_read : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    ~(write_enable & read_enable))
    else $error("weight load while the array reads weights");

endmodule
