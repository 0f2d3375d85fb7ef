// ============================================================================
// scale_store.sv : per-channel FP32 scales and signs of two slots
// ============================================================================

module scale_store
  import sbe_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  // ---------------------------------------------------------------- scale load beats
  input  logic                                beat_valid,
  input  logic                                beat_slot,
  input  logic [3:0]                          beat_index,
  input  logic [127:0]                        beat_data,

  // ---------------------------------------------------------------- scaler read
  input  logic                                read_enable,
  input  logic                                read_slot,
  input  logic [4:0]                          read_pair,
  output logic [63:0]                         read_word,

  // ---------------------------------------------------------------- pooling signs
  input  logic                                sign_slot,
  input  logic [$clog2(CHANNEL_TILES)-1:0]    sign_tile,
  output logic [ARRAY_COLUMNS-1:0]            signs,

  output logic                                busy
);

  // A word holds the scales of channels 2i and 2i+1. A load beat brings two words
  // and the macro takes one a cycle, so the upper word of each beat waits in a
  // holding register until a cycle with no beat.
  logic [SCALE_BEATS-1:0]             held_valid;
  logic [SCALE_BEATS-1:0][63:0]       held_word;
  logic [3:0]                         held_index;
  logic                               held_slot;
  logic                               held_write;

  assign held_write = held_valid[held_index] & ~beat_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= '0;
      held_index <= '0;
    end else begin
      for (int index = 0; index < SCALE_BEATS; index++) begin
        if (beat_valid & (beat_index == 4'(index))) begin
          held_valid[index] <= 1'b1;
        end else if (held_write & (held_index == 4'(index))) begin
          held_valid[index] <= 1'b0;
        end
      end
      if (beat_valid & (beat_index == 4'd0)) begin
        held_index <= '0;
      end else if (held_write) begin
        held_index <= held_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      held_slot <= beat_slot;
    end
  end

  for (genvar index = 0; index < SCALE_BEATS; index++) begin : g_held

    logic held_clk;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      ((beat_valid & (beat_index == 4'(index))) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    logic [63:0] word;

    always_ff @(posedge held_clk) begin
      word <= beat_data[127:64];
    end

    assign held_word[index] = word;

  end

  // ---------------------------------------------------------------- scale macro
  logic        writing;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [6:0]  read_address;

  assign writing       = beat_valid | held_write;
  assign write_address = beat_valid ? {1'b0, beat_slot, beat_index, 1'b0}
                                    : {1'b0, held_slot, held_index, 1'b1};
  assign write_data    = beat_valid ? beat_data[63:0] : held_word[held_index];
  assign read_address  = {1'b0, read_slot, read_pair};

  sram_128x64 u_sram (
    .clk          (clk),
    .enable       (writing | read_enable),
    .write_enable (writing),
    .address      (writing ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (read_word)
  );

  // ---------------------------------------------------------------- sign bits
  logic [SLOTS-1:0][CHANNELS-1:0] sign_bits;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        sign_bits[beat_slot][4*beat_index + lane] <= beat_data[32*lane + 31];
      end
    end
  end

  assign signs = sign_bits[sign_slot][ARRAY_COLUMNS*sign_tile +: ARRAY_COLUMNS];

  assign busy = |held_valid;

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

  read_during_load : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    ~(writing & read_enable))
    else $error("scale read while a scale load is written");

endmodule
