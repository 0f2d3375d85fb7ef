// ============================================================================
// scan_shift_tb.sv : pattern shifted through every scan chain
// ============================================================================

// The level comes from the command line: SCAN_LEVEL names the module and
// SCAN_CHAINS its chains. The functional inputs are left open, since the
// scan enable selects every flop's scan input and opens every clock gate.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS       = `SCAN_CHAINS;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH   = 1 << 14;

  logic              clk      = 1'b0;
  logic              rst_n    = 1'b0;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_LEVEL dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // ---------------------------------------------------------------- chains
  // One line 'chain I LENGTH INVERTED' a chain, from the netlist's tracer
  int length   [CHAINS];
  bit inverted [CHAINS];

  initial begin
    string path;
    int    file;
    int    index;
    int    chain_length;
    int    chain_inverted;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "chain %d %d %d\n", index, chain_length, chain_inverted) != 3 || index != chain) begin
        $fatal(1, "%s: no line for chain %0d", path, chain);
      end
      length[chain]   = chain_length;
      inverted[chain] = chain_inverted[0];
    end
    $fclose(file);
  end

  // ---------------------------------------------------------------- shift
  // Bit j enters at edge j and must leave after edge j + length - 1
  logic [CHAINS-1:0] sent [MAX_LENGTH + PATTERN_BITS];
  logic [31:0]       lfsr = 32'hACE1_2468;
  int                mismatches [CHAINS];
  int                compared   [CHAINS];
  int                longest;
  int                failed;

  initial begin
    #1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      mismatches[chain] = 0;
      compared[chain]   = 0;
    end
    if (longest > MAX_LENGTH) begin
      $fatal(1, "chain of %0d flops is longer than the bench allows", longest);
    end

    for (int edge_count = 1; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[CHAINS-1:0];
      sent[edge_count] = scan_in;
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = edge_count - length[chain] + 1;
        if (first >= 1 && first <= PATTERN_BITS + longest - length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[first][chain] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $error("chain %0d: bit %0d came out as %b after %0d edges, expected %b",
                     chain, first, scan_out[chain], edge_count, sent[first][chain] ^ inverted[chain]);
            end
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d inverted %0d: %0d of %0d bits right",
               chain, length[chain], inverted[chain], compared[chain] - mismatches[chain], compared[chain]);
      if (mismatches[chain] != 0 || compared[chain] < PATTERN_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
