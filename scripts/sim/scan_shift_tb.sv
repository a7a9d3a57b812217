// ============================================================================
// scan_shift_tb.sv
// Scan shift testbench for a routed netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int                     CHAINS     = `SCAN_CHAINS;
  localparam logic [16*CHAINS-1:0]   LENGTHS    = `SCAN_LENGTHS;
  localparam int                     MAX_CYCLES = 2048;
  localparam int                     MIN_SETTLE = 10;
  localparam real                    HALF       = 5.0;

  logic              clk      = 1'b0;
  logic              rst_n    = 1'b1;
  logic              scan_en  = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #HALF clk = ~clk;

  // --------------------------------------------------------------------------
  // scan_en protocol monitor
  // --------------------------------------------------------------------------

  int cycle       = 0;
  int last_change = -MIN_SETTLE;
  int violations  = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The tester changes scan_en at least ten cycles before any shift or
  // capture edge that depends on it, and the flow times scan_en over ten
  // cycles on that promise. Every change here is checked against the
  // previous one, and every checked shift edge against the last change.
  task automatic set_scan_enable(input logic value);
    @(negedge clk);
    if (cycle - last_change < MIN_SETTLE) begin
      $display("PROTOCOL scan_en changed %0d cycles after its previous change", cycle - last_change);
      violations++;
    end
    scan_en     = value;
    last_change = cycle;
  endtask

  task automatic check_settled();
    if (cycle - last_change < MIN_SETTLE) begin
      $display("PROTOCOL shift edge at cycle %0d is %0d cycles after the scan_en change",
               cycle, cycle - last_change);
      violations++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Scan port monitor
  // --------------------------------------------------------------------------

  // The functional constraints give the paths from scan_in and to scan_out
  // ten cycles. That holds because scan_in changes, and scan_out is
  // compared, only while scan_en has been 1 for ten cycles, so every such
  // path that is used starts and ends at a shift edge. scan_in is unknown
  // outside the shift, so that a bit taken from it there and compared
  // later shows as a mismatch.
  task automatic check_shift_window(input string action);
    if (scan_en !== 1'b1 || cycle - last_change < MIN_SETTLE) begin
      $display("PROTOCOL %s with scan_en at %b, %0d cycles after its change",
               action, scan_en, cycle - last_change);
      violations++;
    end
  endtask

  always @(scan_in) begin
    check_shift_window("scan_in changed");
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  logic [MAX_CYCLES-1:0] pattern [CHAINS];
  int                    checked    [CHAINS];
  int                    mismatches [CHAINS];
  int                    first_bad  [CHAINS];

  function automatic int chain_length(input int k);
    return int'(LENGTHS[16*k +: 16]);
  endfunction

  int   settle;
  int   lead;
  int   seed;
  int   longest;
  int   flops;
  int   cycles;
  int   failed;
  logic expected;
  logic compared;

  initial begin
    if (!$value$plusargs("scan_en_settle=%d", settle)) begin
      settle = MIN_SETTLE;
    end
    if (!$value$plusargs("scan_in_lead=%d", lead)) begin
      lead = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    longest = 0;
    flops   = 0;
    for (int k = 0; k < CHAINS; k++) begin
      flops += chain_length(k);
      if (chain_length(k) > longest) begin
        longest = chain_length(k);
      end
    end
    cycles = 2 * longest + 64;
    if (longest == 0 || cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chain lengths out of range (longest %0d)", longest);
      $finish;
    end

    // Patterns
    for (int k = 0; k < CHAINS; k++) begin
      for (int i = 0; i < cycles; i++) begin
        pattern[k][i] = $urandom(seed) & 1;
      end
      checked[k]    = 0;
      mismatches[k] = 0;
      first_bad[k]  = -1;
    end

    // Functional mode, then scan_en raised and left to settle. A lead
    // (+scan_in_lead) drives the first bits that many cycles early.
    repeat (settle) @(negedge clk);
    set_scan_enable(1'b1);
    for (int wait_cycle = settle - 1; wait_cycle > 0; wait_cycle--) begin
      @(negedge clk);
      if (wait_cycle == lead) begin
        for (int k = 0; k < CHAINS; k++) begin
          scan_in[k] = pattern[k][0];
        end
      end
    end

    // Sample at the falling edge, then drive the next bit. Bit i enters on
    // rising edge i and reaches scan_out after the chain's length in edges,
    // inverted once by every flop.
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      compared = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        if (i >= chain_length(k)) begin
          compared = 1'b1;
          expected = pattern[k][i - chain_length(k)] ^ (chain_length(k) % 2);
          checked[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_bad[k] < 0) begin
              first_bad[k] = i;
            end
          end
        end
        scan_in[k] = pattern[k][i];
      end
      if (compared) begin
        check_shift_window("scan_out compared");
      end
      check_settled();
    end

    // Back to functional mode
    @(negedge clk);
    scan_in = 'x;
    repeat (settle - 2) @(negedge clk);
    set_scan_enable(1'b0);
    repeat (settle) @(negedge clk);

    // Report
    failed = 0;
    $display("%-6s %7s %8s %11s  %s", "chain", "length", "checked", "mismatches", "result");
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0 && checked[k] > 0) begin
        $display("%-6d %7d %8d %11d  pass", k, chain_length(k), checked[k], mismatches[k]);
      end else begin
        $display("%-6d %7d %8d %11d  FAIL first at shift %0d", k, chain_length(k), checked[k],
                 mismatches[k], first_bad[k]);
        failed++;
      end
    end
    if (violations > 0) begin
      $display("scan_en protocol: %0d violations", violations);
    end else begin
      $display("scan_en protocol: held %0d cycles around each change, scan ports used only in shift",
               settle);
    end
    if (failed == 0 && violations == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains wrong, %0d protocol violations", failed, violations);
    end
    $finish;
  end

endmodule
