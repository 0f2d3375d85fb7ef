// ============================================================================
// segment_input_port.sv : segment stream input register and skid buffer
// ============================================================================

module segment_input_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_request_n,
  input  logic         scan_en,

  // ---------------------------------------------------------------- stream port
  input  logic         seg_in_valid,
  output logic         seg_in_ready,
  input  logic [127:0] seg_in_data,

  // ---------------------------------------------------------------- head beat
  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         head_take
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         accept;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic         head_clk;
  logic         skid_clk;

  assign accept    = seg_in_valid & seg_in_ready;
  assign head_free = ~head_valid | head_take;
  assign head_load = head_free & (skid_valid | accept);
  assign skid_load = accept & ~(head_free & ~skid_valid);

  // ---------------------------------------------------------------- input register
  // The head register takes the port beat unless the skid register holds an
  // older one, so the bucketing unit reads a register and no multiplexer
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : seg_in_data;
  end

  // ---------------------------------------------------------------- skid register
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= seg_in_data;
  end

  always_comb begin
    skid_valid_next = skid_valid;
    if (head_free) begin
      skid_valid_next = skid_valid & accept;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // ---------------------------------------------------------------- ready
  // Ready stays high while the skid register is empty. The raw reset input
  // also clears it, so that no beat is taken at the edge where the registered
  // reset first acts.
  always_ff @(posedge clk) begin
    if (reset) begin
      seg_in_ready <= 1'b0;
    end else begin
      seg_in_ready <= reset_request_n & ~skid_valid_next;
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

  assert property (@(posedge clk) disable iff (reset | ~checks_armed) !(accept & skid_valid & ~head_free))
    else $error("input skid register overrun");

  assert property (@(posedge clk) disable iff (reset | ~checks_armed) head_take |-> head_valid)
    else $error("input head taken while empty");

endmodule
