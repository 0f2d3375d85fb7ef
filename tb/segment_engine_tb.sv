// ============================================================================
// segment_engine_tb.sv : self-checking testbench of the segment engine
// ============================================================================

module segment_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import sbe_pkg::*;

  // ---------------------------------------------------------------- sizes and codes
  localparam int STIMULUS_DEPTH = 1 << 15;
  localparam int EXPECT_DEPTH   = 1 << 15;
  localparam int RECORD_WORDS   = 9;
  localparam int STALL_LIMIT    = 50000;
  localparam int FAIL_LIMIT     = 20;
  localparam int QUIET_CYCLES   = 300;

  // Result latency, in cycles beyond 512 x L / ARRAY_COLUMNS + 4 x R + 2 x ARRAY_COLUMNS
  localparam int FIRST_BEAT_MIN = 28;
  localparam int FIRST_BEAT_MAX = 40;
  localparam int CHUNK_SPREAD   = 16;

  localparam logic [7:0] OP_BEAT             = 8'h01;
  localparam logic [7:0] OP_IDLE             = 8'h02;
  localparam logic [7:0] OP_WAIT_OUTSTANDING = 8'h03;
  localparam logic [7:0] OP_READY_PERCENT    = 8'h04;
  localparam logic [7:0] OP_READY_HOLD       = 8'h05;
  localparam logic [7:0] OP_RESET            = 8'h06;
  localparam logic [7:0] OP_MARK_START       = 8'h07;
  localparam logic [7:0] OP_MARK_TIME        = 8'h08;
  localparam logic [7:0] OP_CHECK_TIME       = 8'h09;
  localparam logic [7:0] OP_VALID_IN_RESET   = 8'h0A;
  localparam logic [7:0] OP_RESET_WITH_BEAT  = 8'h0B;
  localparam logic [7:0] OP_END              = 8'h0F;

  // ---------------------------------------------------------------- ports
  logic                       clk           = 1'b0;
  logic                       rst_n         = 1'b0;
  logic                       seg_in_valid  = 1'b0;
  logic                       seg_in_ready;
  logic [127:0]               seg_in_data   = '0;
  logic                       res_out_valid;
  logic                       res_out_ready = 1'b0;
  logic [127:0]               res_out_data;
  logic [15:0]                res_out_segment_id;
  logic [2:0]                 res_out_chunk;
  logic                       res_out_error;
  logic                       scan_en       = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in       = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  segment_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .seg_in_valid       (seg_in_valid),
    .seg_in_ready       (seg_in_ready),
    .seg_in_data        (seg_in_data),
    .res_out_valid      (res_out_valid),
    .res_out_ready      (res_out_ready),
    .res_out_data       (res_out_data),
    .res_out_segment_id (res_out_segment_id),
    .res_out_chunk      (res_out_chunk),
    .res_out_error      (res_out_error),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ---------------------------------------------------------------- run state
  string        run_name;
  logic [159:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [127:0] expected [0:EXPECT_DEPTH-1];
  int           entries;
  longint       cycle_limit;
  int           records;
  int           record_of [int];
  bit           header_sent [];
  bit           lost [];
  int           next_chunk [];
  longint       first_beat_cycle [];
  longint       last_beat_cycle [];
  longint       header_cycle [];
  longint       chunk_cycle [];
  int           segment_length [];

  longint       cycle            = 0;
  longint       last_progress    = 0;
  int           outstanding      = 0;
  int           completed        = 0;
  int           failures         = 0;
  int           beats_checked    = 0;
  bit           loaded           = 1'b0;
  bit           finishing        = 1'b0;

  // rst_n as taken at the last three edges; the first is the top's registered reset
  logic         reset_delayed_1  = 1'b1;
  logic         reset_delayed_2  = 1'b1;
  logic         reset_delayed_3  = 1'b1;
  bit           reset_acted      = 1'b0;
  bit           reset_cancelled  = 1'b0;

  // result ready control
  int           ready_percent    = 100;
  int           ready_hold       = 0;

  // figure
  int           figure_rows      = 0;
  bit           figure_armed     = 1'b0;
  bit           figure_started   = 1'b0;
  longint       figure_first     = 0;
  longint       last_result      = 0;
  longint       time_mark        = 0;

  // latency
  int           latency_tighten  = 0;
  int           payload_left     = 0;
  int           payload_record   = -1;
  longint       ready_low_cycle  = -1;
  bit           mark_armed       = 1'b0;
  longint       mark_cycle       = 0;
  int           mark_transfers   = 0;
  int           marks_checked    = 0;
  int           first_checked    = 0;
  int           first_margin     = 1 << 30;
  int           gaps_checked     = 0;
  int           gap_low          = 1 << 30;
  int           gap_high         = -(1 << 30);

  // ---------------------------------------------------------------- reporting
  function automatic void fail(string message);
    if (finishing) begin
      return;
    end
    failures++;
    if (failures <= FAIL_LIMIT) begin
      $display("FAIL %s cycle %0d: %s", run_name, cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    $display("run %s: %0d cycles, %0d segments answered, %0d result beats checked, %0d failures",
             run_name, cycle, completed, beats_checked, failures);
    finishing = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------- clock
  real period_ns = 0.937;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.937;
    end
    forever begin
      #(period_ns * 0.5ns);
      clk = 1'b1;
      #(period_ns * 0.5ns);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------- vectors
  initial begin
    string test;
    string stimulus_file;
    string expect_file;
    int    seed;
    int    handle;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      run_name = $sformatf("%s_%0d", test, seed);
      void'($urandom(seed));
    end else begin
      run_name = test;
    end
    stimulus_file = {"tb/vectors/", run_name, ".stim.hex"};
    expect_file = {"tb/vectors/", run_name, ".expect.hex"};

    foreach (stimulus[i]) begin
      stimulus[i] = '0;
    end
    foreach (expected[i]) begin
      expected[i] = '0;
    end
    handle = $fopen(stimulus_file, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh(stimulus_file, stimulus);
    end
    handle = $fopen(expect_file, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh(expect_file, expected);
    end
    entries = int'(stimulus[0][31:0]);
    cycle_limit = longint'(stimulus[0][63:32]);
    records = int'(expected[0][31:0]);
    if (entries < 1 || entries >= STIMULUS_DEPTH || records >= EXPECT_DEPTH / RECORD_WORDS) begin
      fail($sformatf("no usable vectors in %s and %s", stimulus_file, expect_file));
      finish_run();
      records = 0;
      entries = 0;
    end

    header_sent = new[records];
    lost = new[records];
    next_chunk = new[records];
    first_beat_cycle = new[records];
    last_beat_cycle = new[records];
    header_cycle = new[records];
    chunk_cycle = new[records];
    segment_length = new[records];
    for (int r = 0; r < records; r++) begin
      int id;
      id = int'(expected[1 + RECORD_WORDS * r][15:0]);
      if (record_of.exists(id)) begin
        fail($sformatf("segment %04h listed twice", id));
      end
      record_of[id] = r;
      header_sent[r] = 1'b0;
      lost[r] = 1'b0;
      next_chunk[r] = 0;
      first_beat_cycle[r] = 0;
      last_beat_cycle[r] = 0;
      header_cycle[r] = 0;
      chunk_cycle[r] = 0;
      segment_length[r] = 0;
    end
    if (!$value$plusargs("latency_tighten=%d", latency_tighten)) begin
      latency_tighten = 0;
    end
    if (entries > 0) begin
      $display("run %s: %0d entries, %0d segments, limit %0d cycles, %0d array columns",
               run_name, entries, records, cycle_limit, ARRAY_COLUMNS);
      loaded = 1'b1;
    end
  end

  function automatic logic [127:0] record_word(int r, int word);
    return expected[1 + RECORD_WORDS * r + word];
  endfunction

  // ---------------------------------------------------------------- segment headers
  function automatic void header_taken(logic [127:0] header);
    int id;
    int r;
    if (header[3:0] != PACKET_SEGMENT) begin
      return;
    end
    id = int'(header[47:32]);
    if (!record_of.exists(id)) begin
      fail($sformatf("stimulus segment %04h has no expectation", id));
      return;
    end
    r = record_of[id];
    header_sent[r] = 1'b1;
    header_cycle[r] = cycle - 1;
    segment_length[r] = int'(header[12:8]);
    if (header[12:8] <= 5'd16) begin
      payload_left = 4 * int'(header[12:8]);
      payload_record = r;
      if (payload_left == 0) begin
        last_beat_cycle[r] = cycle - 1;
      end
    end
    outstanding++;
    if (figure_armed && !figure_started) begin
      figure_started = 1'b1;
      figure_first = cycle - 1;
    end
  endfunction

  // ---------------------------------------------------------------- input beats
  // The latency of a segment counts from the edge at which its last beat moves
  // at the port. A marked beat closes a batch on an idle engine and arms the
  // upper bound for the first result beat after it.
  function automatic void beat_taken(logic [23:0] argument, logic [127:0] data);
    if (argument[16]) begin
      payload_left = 0;
      payload_record = -1;
      header_taken(data);
    end else if (payload_left > 0) begin
      payload_left--;
      if (payload_left == 0 && payload_record >= 0) begin
        last_beat_cycle[payload_record] = cycle - 1;
      end
    end
    if (argument[17]) begin
      mark_armed = 1'b1;
      mark_cycle = cycle - 1;
      mark_transfers = int'(argument[23:18]);
    end
  endfunction

  // ---------------------------------------------------------------- stimulus driver
  // Inputs change at the falling edge. A beat presented there moves at the
  // next rising edge when ready, which comes from a register, is already 1.
  bit present_in_reset = 1'b0;
  bit presented        = 1'b0;

  task automatic present_beat(logic [127:0] data);
    seg_in_valid = 1'b1;
    seg_in_data = data;
  endtask

  task automatic idle_beat();
    seg_in_valid = 1'b0;
    seg_in_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  function automatic bit input_moves();
    return seg_in_ready === 1'b1 && rst_n === 1'b1
           && reset_delayed_1 === 1'b1 && reset_delayed_2 === 1'b1;
  endfunction

  initial begin
    logic [7:0]   operation;
    logic [23:0]  argument;
    logic [127:0] data;

    wait (loaded);
    for (int i = 1; i <= entries; i++) begin
      operation = stimulus[i][159:152];
      argument = stimulus[i][151:128];
      data = stimulus[i][127:0];
      case (operation)
        OP_BEAT: begin
          if (!presented) begin
            for (int g = 0; g < int'(argument[15:0]); g++) begin
              idle_beat();
              @(negedge clk);
            end
            present_beat(data);
          end
          presented = 1'b0;
          while (!input_moves()) begin
            @(negedge clk);
          end
          @(negedge clk);
          last_progress = cycle;
          beat_taken(argument, data);
          idle_beat();
        end

        OP_IDLE: begin
          repeat (int'(argument)) begin
            idle_beat();
            @(negedge clk);
          end
        end

        OP_WAIT_OUTSTANDING: begin
          while (outstanding > int'(argument)) begin
            @(negedge clk);
          end
        end

        OP_READY_PERCENT: begin
          ready_percent = int'(argument);
        end

        OP_READY_HOLD: begin
          ready_hold = int'(argument);
        end

        OP_VALID_IN_RESET: begin
          present_in_reset = 1'b1;
        end

        OP_RESET: begin
          payload_left = 0;
          mark_armed = 1'b0;
          idle_beat();
          rst_n = 1'b0;
          for (int c = 0; c < int'(argument); c++) begin
            @(negedge clk);
            // a header held valid from the third cycle of reset on
            if (present_in_reset && c == 2) begin
              for (int n = i + 1; n <= entries; n++) begin
                if (stimulus[n][159:152] == OP_BEAT) begin
                  present_beat(stimulus[n][127:0]);
                  break;
                end
              end
              presented = 1'b1;
            end
          end
          present_in_reset = 1'b0;
          rst_n = 1'b1;
        end

        // The beat meets edge A and must be dropped, so it is never counted as taken
        OP_RESET_WITH_BEAT: begin
          payload_left = 0;
          mark_armed = 1'b0;
          present_beat(data);
          rst_n = 1'b0;
          @(negedge clk);
          idle_beat();
          for (int c = 1; c < int'(argument); c++) begin
            @(negedge clk);
          end
          rst_n = 1'b1;
        end

        OP_MARK_START: begin
          figure_rows = int'(argument);
          figure_armed = 1'b1;
        end

        OP_MARK_TIME: begin
          time_mark = cycle;
        end

        OP_CHECK_TIME: begin
          if (cycle - time_mark > longint'(argument)) begin
            fail($sformatf("input took %0d cycles since the mark, limit %0d",
                           cycle - time_mark, argument));
          end
        end

        OP_END: begin
          while (outstanding > 0) begin
            @(negedge clk);
          end
          repeat (QUIET_CYCLES) begin
            @(negedge clk);
          end
          end_checks();
          finish_run();
        end

        default: begin
          fail($sformatf("unknown stimulus operation %02h at entry %0d", operation, i));
          finish_run();
        end
      endcase
    end
    fail("stimulus ends without its end entry");
    finish_run();
  end

  // ---------------------------------------------------------------- end of run
  task automatic end_checks();
    for (int r = 0; r < records; r++) begin
      logic [127:0] info;
      info = record_word(r, 0);
      if (header_sent[r] && !lost[r] && !info[17] && next_chunk[r] != 8) begin
        fail($sformatf("segment %04h: %0d of 8 result beats", info[15:0], next_chunk[r]));
      end
    end
    if (mark_armed) begin
      fail("no result after the last marked beat");
    end
    if (first_checked > 0) begin
      $display("latency %s: %0d idle-engine batches, %0d first beats, least margin %0d cycles over the lower bound",
               run_name, marks_checked, first_checked, first_margin);
    end
    if (gaps_checked > 0) begin
      $display("latency %s: %0d chunk gaps, %0d to %0d cycles from 512 x L / %0d",
               run_name, gaps_checked, gap_low, gap_high, ARRAY_COLUMNS);
    end
    if (figure_armed) begin
      real cycles_per_row;
      cycles_per_row = 4.0 * real'(last_result - figure_first) / real'(figure_rows);
      $display("workload: %0d cycles from the first segment beat to the last result, %0d batch rows",
               last_result - figure_first, figure_rows);
      $display("FIGURE cycles_per_batch_row %0.2f", cycles_per_row);
      $display("FIGURE array_columns %0d", ARRAY_COLUMNS);
    end
  endtask

  // ---------------------------------------------------------------- result ready
  always @(negedge clk) begin
    if (ready_hold > 0) begin
      ready_hold = ready_hold - 1;
      res_out_ready = 1'b0;
    end else if (ready_percent >= 100) begin
      res_out_ready = 1'b1;
    end else begin
      res_out_ready = ($urandom_range(99) < ready_percent);
    end
  end

  // ---------------------------------------------------------------- result monitor
  logic         stalled        = 1'b0;
  logic [127:0] stalled_data   = '0;
  logic [15:0]  stalled_id     = '0;
  logic [2:0]   stalled_chunk  = '0;
  logic         stalled_error  = 1'b0;

  function automatic void score_beat();
    int           id;
    int           r;
    int           chunk;
    logic [127:0] info;
    logic [127:0] want;
    logic         want_error;

    id = int'(res_out_segment_id);
    chunk = int'(res_out_chunk);
    beats_checked++;
    last_progress = cycle;
    last_result = cycle;
    if (!record_of.exists(id)) begin
      fail($sformatf("segment %04h chunk %0d: no such segment in the run", id, chunk));
      return;
    end
    r = record_of[id];
    info = record_word(r, 0);
    if (!header_sent[r]) begin
      fail($sformatf("segment %04h chunk %0d: result before its header was taken", id, chunk));
      return;
    end
    if (lost[r]) begin
      fail($sformatf("segment %04h chunk %0d: result after a reset dropped the segment", id, chunk));
      return;
    end
    if (info[17]) begin
      fail($sformatf("segment %04h chunk %0d: result of a segment whose rows never came", id, chunk));
      return;
    end
    if (next_chunk[r] >= 8) begin
      fail($sformatf("segment %04h chunk %0d: beat after the eighth", id, chunk));
      return;
    end
    if (chunk != next_chunk[r]) begin
      fail($sformatf("segment %04h chunk %0d: expected chunk %0d next", id, chunk, next_chunk[r]));
    end

    want = record_word(r, 1 + chunk);
    want_error = info[16];
    if (res_out_data !== want || res_out_error !== want_error) begin
      fail($sformatf("segment %04h chunk %0d: expected error %0d data %032h, got error %0d data %032h",
                     id, chunk, want_error, want, res_out_error, res_out_data));
    end

    check_mark(r, info, chunk);
    if (!want_error) begin
      check_latency(r, info, chunk);
    end
    if (next_chunk[r] == 0) begin
      first_beat_cycle[r] = cycle;
    end
    chunk_cycle[r] = cycle;
    next_chunk[r]++;
    if (next_chunk[r] == 8) begin
      outstanding--;
      completed++;
      check_batch_rows(r, info);
    end
  endfunction

  // ---------------------------------------------------------------- result latency
  // A batch of L rows whose segments hold R rows in all waits for R row
  // transfers, then 512 x L / ARRAY_COLUMNS cycles of the array, before its
  // first chunk can leave.
  function automatic int first_beat_base(int rows, int transfers);
    return 512 * rows / ARRAY_COLUMNS + 4 * transfers + 2 * ARRAY_COLUMNS;
  endfunction

  // The first beat after a marked beat is the first of the batch that the
  // marked beat closed on an idle engine.
  function automatic void check_mark(int r, logic [127:0] info, int chunk);
    int rows;
    int latency;
    int low;
    int high;

    if (!mark_armed) begin
      return;
    end
    mark_armed = 1'b0;
    rows = int'(info[28:24]);
    latency = int'(cycle - mark_cycle);
    low = first_beat_base(rows, mark_transfers) + FIRST_BEAT_MIN + latency_tighten;
    high = first_beat_base(rows, mark_transfers) + FIRST_BEAT_MAX - latency_tighten;
    marks_checked++;
    $display("latency %s: idle engine, L %0d, R %0d, first beat %0d cycles after the closing beat, bounds %0d to %0d",
             run_name, rows, mark_transfers, latency, low, high);
    if (rows == 0 || info[16] || chunk != 0 || latency < low || latency > high) begin
      fail($sformatf("segment %04h chunk %0d: first beat %0d cycles after the beat that closed its batch of L %0d and R %0d, bounds %0d to %0d",
                     info[15:0], chunk, latency, rows, mark_transfers, low, high));
    end
  endfunction

  // Every first beat keeps the idle engine's least latency for the rows of
  // its batch, which hold at least L - 1 rows in all. Where the batch is not
  // certain, L is at least the segment's own length. With res_out_ready high
  // since the header, each further chunk follows the one before by the
  // array's time for one chunk, within the spread of arbitration and credits.
  function automatic void check_latency(int r, logic [127:0] info, int chunk);
    int rows;
    int latency;
    int low;
    int high;
    int gap;

    rows = int'(info[28:24]);
    if (rows == 0) begin
      rows = (segment_length[r] > 1) ? segment_length[r] : 1;
    end

    if (chunk == 0) begin
      latency = int'(cycle - last_beat_cycle[r]);
      low = first_beat_base(rows, rows - 1) + FIRST_BEAT_MIN + latency_tighten;
      first_checked++;
      if (latency - low < first_margin) begin
        first_margin = latency - low;
      end
      if (latency < low) begin
        fail($sformatf("segment %04h: first beat %0d cycles after its last input beat, at least %0d for L %0d",
                       info[15:0], latency, low, rows));
      end
    end else if (info[28:24] != 0 && ready_low_cycle < header_cycle[r]) begin
      gap = int'(cycle - chunk_cycle[r]);
      low = 512 * rows / ARRAY_COLUMNS - CHUNK_SPREAD + latency_tighten;
      high = 512 * rows / ARRAY_COLUMNS + CHUNK_SPREAD - latency_tighten;
      gaps_checked++;
      if (gap - 512 * rows / ARRAY_COLUMNS < gap_low) begin
        gap_low = gap - 512 * rows / ARRAY_COLUMNS;
      end
      if (gap - 512 * rows / ARRAY_COLUMNS > gap_high) begin
        gap_high = gap - 512 * rows / ARRAY_COLUMNS;
      end
      if (gap < low || gap > high) begin
        fail($sformatf("segment %04h chunk %0d: %0d cycles after chunk %0d, bounds %0d to %0d for L %0d",
                       info[15:0], chunk, gap, chunk - 1, low, high, rows));
      end
    end
  endfunction

  // The interval between chunks 0 and 7 of a segment gives the rows of its
  // batch, so a wrong class or batch shows even where results are right.
  function automatic void check_batch_rows(int r, logic [127:0] info);
    int  rows;
    real unit;
    real measured;
    rows = int'(info[28:24]);
    if (rows == 0) begin
      return;
    end
    unit = 7.0 * 512.0 / real'(ARRAY_COLUMNS);
    measured = real'(cycle - first_beat_cycle[r]) / unit;
    if (measured < real'(rows) - 0.5 || measured > real'(rows) + 0.5) begin
      fail($sformatf("segment %04h: chunks 0 to 7 took %0d cycles, %0.2f batch rows, model batch has %0d",
                     info[15:0], cycle - first_beat_cycle[r], measured, rows));
    end
  endfunction

  function automatic void cancel_outstanding();
    for (int r = 0; r < records; r++) begin
      if (header_sent[r] && next_chunk[r] < 8 && !lost[r]) begin
        lost[r] = 1'b1;
        outstanding--;
      end
    end
    if (outstanding != 0) begin
      fail($sformatf("%0d segments unaccounted at reset", outstanding));
      outstanding = 0;
    end
  endfunction

  always @(posedge clk) begin
    bit in_reset;

    cycle <= cycle + 1;
    if (res_out_ready !== 1'b1) begin
      ready_low_cycle <= cycle;
    end

    // From the cycle after the edge that registers rst_n low to the cycle
    // after the edge that registers it high, both handshakes are closed.
    in_reset = (reset_delayed_1 == 1'b0 || reset_delayed_2 == 1'b0);
    reset_delayed_3 <= reset_delayed_2;
    reset_delayed_2 <= reset_delayed_1;
    reset_delayed_1 <= rst_n;

    // Outputs from the unknown start state are first judged one cycle later
    if (in_reset) begin
      reset_acted <= 1'b1;
      if (!reset_cancelled) begin
        cancel_outstanding();
        reset_cancelled <= 1'b1;
      end
      if (reset_acted && seg_in_ready !== 1'b0) begin
        fail($sformatf("seg_in_ready is %b in reset", seg_in_ready));
      end
      if (reset_acted && res_out_valid !== 1'b0) begin
        fail($sformatf("res_out_valid is %b in reset", res_out_valid));
      end
      stalled <= 1'b0;
    end else if (reset_acted) begin
      reset_cancelled <= 1'b0;
      if (reset_delayed_3 == 1'b0 && seg_in_ready !== 1'b1) begin
        fail("seg_in_ready is not high in the second cycle after reset");
      end
      if ($isunknown(seg_in_ready) || $isunknown(res_out_valid)) begin
        fail("seg_in_ready or res_out_valid unknown after reset");
      end

      // held while not taken
      if (stalled) begin
        if (res_out_valid !== 1'b1) begin
          fail($sformatf("segment %04h chunk %0d: valid dropped before ready", stalled_id, stalled_chunk));
        end else if (res_out_data !== stalled_data || res_out_segment_id !== stalled_id
                     || res_out_chunk !== stalled_chunk || res_out_error !== stalled_error) begin
          fail($sformatf("segment %04h chunk %0d: beat changed while not ready", stalled_id, stalled_chunk));
        end
      end

      if (res_out_valid === 1'b1 && res_out_ready === 1'b1) begin
        score_beat();
      end

      stalled <= (res_out_valid === 1'b1 && res_out_ready !== 1'b1);
      stalled_data <= res_out_data;
      stalled_id <= res_out_segment_id;
      stalled_chunk <= res_out_chunk;
      stalled_error <= res_out_error;
    end
  end

  // ---------------------------------------------------------------- watchdog
  always @(posedge clk) begin
    if (loaded && !finishing) begin
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run exceeds %0d cycles with %0d segments outstanding",
                       cycle_limit, outstanding));
        finish_run();
      end
      if (cycle - last_progress > longint'(STALL_LIMIT)) begin
        fail($sformatf("watchdog: no input or result beat for %0d cycles, %0d segments outstanding",
                       STALL_LIMIT, outstanding));
        finish_run();
      end
      if (failures > FAIL_LIMIT) begin
        finish_run();
      end
    end
  end

endmodule
