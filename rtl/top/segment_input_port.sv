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

  logic         input_valid;
  logic [127:0] input_data;
  logic [127:0] skid_data [2];
  logic [1:0]   skid_count;
  logic         skid_read;
  logic         skid_write;
  logic         accept;
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   skid_count_next;
  logic         input_clk;
  logic [1:0]   skid_clk;

  assign accept = seg_in_valid & seg_in_ready;

  // ---------------------------------------------------------------- head selection
  assign head_valid = (skid_count != 2'd0) | input_valid;
  assign head_data  = (skid_count != 2'd0) ? skid_data[skid_read] : input_data;

  // The input beat moves into the skid buffer unless it is taken directly
  assign skid_pop  = head_take & (skid_count != 2'd0);
  assign skid_push = input_valid & ~(head_take & (skid_count == 2'd0));

  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // ---------------------------------------------------------------- input register
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= seg_in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // ---------------------------------------------------------------- skid buffer
  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      ((skid_push & (skid_write == entry[0])) | reset),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[entry])
    );

    logic [127:0] entry_data;

    always_ff @(posedge skid_clk[entry]) begin
      entry_data <= input_data;
    end

    assign skid_data[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
    end
  end

  // ---------------------------------------------------------------- ready
  // Ready leaves room for the beat in the input register and one more in flight.
  // The raw reset input also clears it, so that no beat is taken in the first
  // cycle of a reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      seg_in_ready <= 1'b0;
    end else begin
      seg_in_ready <= reset_request_n & ((skid_count_next + {1'b0, accept}) <= 2'd1);
    end
  end

  // ---------------------------------------------------------------- checks
  assert property (@(posedge clk) disable iff (reset) skid_count <= 2'd2)
    else $error("input skid buffer overrun");

  assert property (@(posedge clk) disable iff (reset) head_take |-> head_valid)
    else $error("input head taken while empty");

endmodule
