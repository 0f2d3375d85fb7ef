// ============================================================================
// multiply_tile_tb.sv : self-checking testbench of one multiply tile
// ============================================================================

module multiply_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import sbe_pkg::*;

  // ---------------------------------------------------------------- sizes and codes
  localparam int STIMULUS_DEPTH  = 1 << 13;
  localparam int EXPECT_DEPTH    = 1 << 13;
  localparam int RECORD_WORDS    = 65;
  localparam int STALL_LIMIT     = 30000;
  localparam int FAIL_LIMIT      = 20;
  localparam int QUIET_CYCLES    = 200;
  localparam int DISPATCH_CREDITS = 2;

  localparam logic [7:0] OP_BEAT        = 8'h01;
  localparam logic [7:0] OP_IDLE        = 8'h02;
  localparam logic [7:0] OP_WAIT_CREDIT = 8'h03;
  localparam logic [7:0] OP_WAIT_IDLE   = 8'h04;
  localparam logic [7:0] OP_CREDIT_HOLD = 8'h05;
  localparam logic [7:0] OP_RESET       = 8'h06;
  localparam logic [7:0] OP_END         = 8'h0F;

  // ---------------------------------------------------------------- ports
  logic                        clk             = 1'b0;
  logic                        rst_n           = 1'b0;
  logic                        dispatch_valid  = 1'b0;
  logic                        dispatch_header = 1'b0;
  logic [127:0]                dispatch_data   = '0;
  logic                        dispatch_credit;
  logic                        dispatch_idle;
  logic                        result_valid;
  logic [63:0]                 result_data;
  logic [1:0]                  result_slot;
  logic [3:0]                  result_quarter;
  logic                        result_last;
  logic                        result_credit   = 1'b0;
  logic                        scan_en         = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in         = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  multiply_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .dispatch_valid  (dispatch_valid),
    .dispatch_header (dispatch_header),
    .dispatch_data   (dispatch_data),
    .dispatch_credit (dispatch_credit),
    .dispatch_idle   (dispatch_idle),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_slot     (result_slot),
    .result_quarter  (result_quarter),
    .result_last     (result_last),
    .result_credit   (result_credit),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------- run state
  string        run_name;
  logic [159:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [63:0]  expected [0:EXPECT_DEPTH-1];
  int           entries;
  longint       cycle_limit;
  int           records;
  bit           loaded        = 1'b0;
  bit           finishing     = 1'b0;
  longint       cycle         = 0;
  longint       last_progress = 0;
  int           failures      = 0;
  int           beats_checked = 0;
  int           completed     = 0;

  // batches in send order: the oldest unfinished one receives the beats
  int           sent          = 0;
  int           receiving     = 0;
  longint       load_header   = -1;
  longint       load_last     = -1;
  int           load_left     = 0;
  longint       header_cycle [];
  int           next_quarter [][4];
  int           beats_left   [];
  bit           previous_even = 1'b0;
  logic [1:0]   previous_slot = '0;
  logic [3:0]   previous_quarter = '0;

  // credits the bench holds toward the tile and the tile holds toward the bench
  int           dispatch_credits = DISPATCH_CREDITS;
  int           tile_credits     = RESULT_CREDITS;
  int           credits_owed     = 0;
  int           credit_hold      = 0;

  // rst_n as taken at the last three edges; the first is the tile's port register
  logic         reset_q1       = 1'b1;
  logic         reset_q2       = 1'b1;
  logic         reset_q3       = 1'b1;
  bit           reset_acted    = 1'b0;

  // ---------------------------------------------------------------- reporting
  function automatic void fail(string message);
    if (finishing) begin
      return;
    end
    failures++;
    if (failures <= FAIL_LIMIT) begin
      $display("FAIL tile %s cycle %0d: %s", run_name, cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    $display("tile run %s: %0d cycles, %0d batches answered, %0d result beats checked, %0d failures",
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
    int    handle;

    if (!$value$plusargs("test=%s", test)) begin
      test = "batches";
    end
    run_name = test;
    stimulus_file = {"tb/vectors/tile_", test, ".stim.hex"};
    expect_file = {"tb/vectors/tile_", test, ".expect.hex"};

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

    header_cycle = new[records];
    next_quarter = new[records];
    beats_left = new[records];
    for (int b = 0; b < records; b++) begin
      logic [63:0] info;
      info = record_word(b, 0);
      header_cycle[b] = 0;
      beats_left[b] = 16 * $countones(info[3:0]);
      for (int s = 0; s < 4; s++) begin
        next_quarter[b][s] = 0;
      end
    end
    if (entries > 0) begin
      $display("tile run %s: %0d entries, %0d batches, limit %0d cycles, %0d array columns",
               run_name, entries, records, cycle_limit, ARRAY_COLUMNS);
      loaded = 1'b1;
    end
  end

  function automatic logic [63:0] record_word(int b, int word);
    return expected[1 + RECORD_WORDS * b + word];
  endfunction

  // ---------------------------------------------------------------- stimulus driver
  // Inputs change at the falling edge and are taken at the next rising edge
  task automatic idle_beat();
    dispatch_valid = 1'b0;
    dispatch_header = 1'b0;
    dispatch_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  function automatic bit all_answered();
    return receiving >= sent;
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
          for (int g = 0; g < int'(argument[15:0]); g++) begin
            idle_beat();
            @(negedge clk);
          end
          dispatch_valid = 1'b1;
          dispatch_header = argument[16];
          dispatch_data = data;
          if (load_left > 0 && !argument[16]) begin
            load_left--;
            if (load_left == 0) begin
              load_last = cycle;
            end
          end
          if (argument[16] && (data[1:0] == DISPATCH_WEIGHTS || data[1:0] == DISPATCH_SCALES)) begin
            load_header = cycle;
            load_last = -1;
            load_left = (data[1:0] == DISPATCH_WEIGHTS) ? WEIGHT_BEATS : SCALE_BEATS;
          end
          if (argument[16] && data[1:0] == DISPATCH_BATCH) begin
            if (dispatch_credits == 0) begin
              fail("batch header sent with no dispatch credit");
            end
            dispatch_credits--;
            if (sent < records) begin
              header_cycle[sent] = cycle;
            end
            sent++;
          end
          @(negedge clk);
          last_progress = cycle;
          idle_beat();
        end

        OP_IDLE: begin
          repeat (int'(argument)) begin
            idle_beat();
            @(negedge clk);
          end
        end

        OP_WAIT_CREDIT: begin
          while (dispatch_credits == 0) begin
            @(negedge clk);
          end
        end

        // the barrier of the top: every batch answered, both credits back, idle
        OP_WAIT_IDLE: begin
          while (!(all_answered() && dispatch_credits == DISPATCH_CREDITS && dispatch_idle === 1'b1)) begin
            @(negedge clk);
          end
        end

        OP_CREDIT_HOLD: begin
          credit_hold = int'(argument);
        end

        OP_RESET: begin
          idle_beat();
          rst_n = 1'b0;
          repeat (int'(argument)) begin
            @(negedge clk);
          end
          rst_n = 1'b1;
          @(negedge clk);
        end

        OP_END: begin
          while (!all_answered()) begin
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
    if (sent != records) begin
      fail($sformatf("%0d batch headers sent, %0d batches expected", sent, records));
    end
    if (dispatch_credits != DISPATCH_CREDITS) begin
      fail($sformatf("%0d of %0d dispatch credits returned at the end", dispatch_credits, DISPATCH_CREDITS));
    end
    if (dispatch_idle !== 1'b1) begin
      fail("dispatch_idle low with every batch answered");
    end
  endtask

  // ---------------------------------------------------------------- result credits
  // Each beat frees its place one to four cycles later, unless credits are held back
  always @(negedge clk) begin
    result_credit = 1'b0;
    if (credit_hold > 0) begin
      credit_hold = credit_hold - 1;
    end else if (credits_owed > 0 && rst_n === 1'b1 && reset_q1 === 1'b1 && $urandom_range(3) == 0) begin
      result_credit = 1'b1;
      credits_owed = credits_owed - 1;
    end
  end

  // ---------------------------------------------------------------- result monitor
  function automatic void score_beat();
    int          b;
    int          slot;
    int          quarter;
    logic [63:0] info;
    logic [63:0] want;

    slot = int'(result_slot);
    quarter = int'(result_quarter);
    beats_checked++;
    last_progress = cycle;
    if (tile_credits <= 0) begin
      fail($sformatf("result beat slot %0d quarter %0d sent with no result credit", slot, quarter));
    end
    tile_credits--;
    credits_owed++;

    if (receiving >= sent || receiving >= records) begin
      fail($sformatf("result beat slot %0d quarter %0d with no batch outstanding", slot, quarter));
      return;
    end
    b = receiving;
    info = record_word(b, 0);
    if (!info[slot]) begin
      fail($sformatf("batch %0d: beat for empty segment slot %0d", b, slot));
      return;
    end
    if (quarter != next_quarter[b][slot]) begin
      fail($sformatf("batch %0d slot %0d: quarter %0d, expected %0d next", b, slot, quarter,
                     next_quarter[b][slot]));
    end
    if (ARRAY_COLUMNS == 8 && quarter % 2 == 1
        && !(previous_even && previous_slot == result_slot && previous_quarter == 4'(quarter - 1))) begin
      fail($sformatf("batch %0d slot %0d: quarter %0d does not follow quarter %0d", b, slot, quarter, quarter - 1));
    end
    previous_even = (quarter % 2 == 0);
    previous_slot = result_slot;
    previous_quarter = result_quarter;

    want = record_word(b, 1 + 16 * slot + (quarter % 16));
    if (result_data !== want) begin
      fail($sformatf("batch %0d slot %0d quarter %0d: expected %016h, got %016h", b, slot, quarter, want, result_data));
    end
    next_quarter[b][slot] = quarter + 1;
    beats_left[b]--;
    if (result_last !== (beats_left[b] == 0)) begin
      fail($sformatf("batch %0d slot %0d quarter %0d: result_last %b with %0d beats left",
                     b, slot, quarter, result_last, beats_left[b]));
    end
    if (beats_left[b] == 0) begin
      receiving++;
      completed++;
    end
  endfunction

  // Every batch sent and not answered when the port register takes the reset is lost
  function automatic void reset_taken();
    receiving = sent;
    dispatch_credits = DISPATCH_CREDITS;
    tile_credits = RESULT_CREDITS;
    credits_owed = 0;
    previous_even = 1'b0;
    load_header = -1;
    load_left = 0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_q3 <= reset_q2;
    reset_q2 <= reset_q1;
    reset_q1 <= rst_n;

    if (reset_q1 == 1'b0 && reset_q2 == 1'b1) begin
      reset_acted <= 1'b1;
    end

    if (reset_q2 == 1'b0) begin
      // outputs set after the port register took the reset
      if (reset_q3 == 1'b1 || !reset_acted) begin
        reset_taken();
      end
      if (reset_acted && dispatch_credit !== 1'b0) begin
        fail($sformatf("dispatch_credit is %b in reset", dispatch_credit));
      end
      if (reset_acted && result_valid !== 1'b0) begin
        fail($sformatf("result_valid is %b in reset", result_valid));
      end
      if (reset_acted && dispatch_idle !== 1'b0) begin
        fail($sformatf("dispatch_idle is %b in reset", dispatch_idle));
      end
    end else if (reset_acted) begin
      if ($isunknown({dispatch_credit, dispatch_idle, result_valid})) begin
        fail("dispatch_credit, dispatch_idle or result_valid unknown after reset");
      end
      if (reset_q3 == 1'b0 && dispatch_idle !== 1'b1) begin
        fail("dispatch_idle not high after reset");
      end

      // idle is low from the cycle after a batch header reaches the port register until its last beat
      if (receiving < sent && receiving < records && header_cycle[receiving] <= cycle - 2
          && dispatch_idle !== 1'b0) begin
        fail($sformatf("dispatch_idle high with batch %0d unanswered", receiving));
      end

      // and low from the cycle after a load header reaches the port register to its last beat
      if (load_header >= 0 && load_header <= cycle - 2 && (load_left > 0 || cycle <= load_last + 1)
          && dispatch_idle !== 1'b0) begin
        fail("dispatch_idle high during a load");
      end

      if (dispatch_credit === 1'b1) begin
        if (dispatch_credits >= DISPATCH_CREDITS) begin
          fail("dispatch credit returned with no batch outstanding");
        end
        dispatch_credits++;
        last_progress = cycle;
      end
      if (result_valid === 1'b1) begin
        score_beat();
      end
      if (result_credit === 1'b1 && reset_q1 === 1'b1) begin
        tile_credits++;
      end
    end
  end

  // ---------------------------------------------------------------- watchdog
  always @(posedge clk) begin
    if (loaded && !finishing) begin
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run exceeds %0d cycles with batch %0d of %0d unanswered",
                       cycle_limit, receiving, sent));
        finish_run();
      end
      if (cycle - last_progress > longint'(STALL_LIMIT)) begin
        fail($sformatf("watchdog: no beat or credit for %0d cycles, batch %0d of %0d unanswered",
                       STALL_LIMIT, receiving, sent));
        finish_run();
      end
      if (failures > FAIL_LIMIT) begin
        finish_run();
      end
    end
  end

endmodule
