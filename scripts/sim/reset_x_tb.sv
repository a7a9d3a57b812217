// ============================================================================
// reset_x_tb.sv
// Four-state reset testbench of the top RTL
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  import rdr_pkg::*;

  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  OUTPUTS      = 8;
  localparam real HALF         = 0.4705;

  logic                    clk          = 1'b0;
  logic                    rst_n        = 1'b0;
  logic [MASK_WIDTH-1:0]   msk_data     = '0;
  logic                    msk_first    = 1'b0;
  logic                    msk_valid    = 1'b0;
  logic                    msk_ready;
  logic [RENDER_WIDTH-1:0] rnd_data;
  logic [1:0]              rnd_kind;
  logic                    rnd_last;
  logic                    rnd_valid;
  logic                    rnd_ready    = 1'b1;
  logic [BUS_WIDTH-1:0]    bus_in_data;
  logic                    bus_in_valid;
  logic [BUS_WIDTH-1:0]    bus_out_data;
  logic                    bus_out_valid;
  logic                    scan_en      = 1'b0;
  logic [SCAN_PORTS-1:0]   scan_in      = '0;
  logic [SCAN_PORTS-1:0]   scan_out;

  tulle_rdr dut (.*);

  always #HALF clk = ~clk;

  // --------------------------------------------------------------------------
  // Outputs under watch
  // --------------------------------------------------------------------------

  // Control outputs must be known in every cycle from the release of
  // rst_n. Data outputs are reported only.
  function automatic string output_name(input int index);
    case (index)
      0: return "msk_ready";
      1: return "rnd_valid";
      2: return "rnd_kind";
      3: return "rnd_last";
      4: return "bus_out_valid";
      5: return "scan_out";
      6: return "rnd_data";
      default: return "bus_out_data";
    endcase
  endfunction

  localparam logic [OUTPUTS-1:0] CONTROL = 8'b0011_1111;

  logic [OUTPUTS-1:0] unknown;

  assign unknown = {
    $isunknown(bus_out_data),
    $isunknown(rnd_data),
    $isunknown(scan_out),
    $isunknown(bus_out_valid),
    $isunknown(rnd_last),
    $isunknown(rnd_kind),
    $isunknown(rnd_valid),
    $isunknown(msk_ready)
  };

  // --------------------------------------------------------------------------
  // Stimulus and sampling
  // --------------------------------------------------------------------------

  // Cycle n is the time after rising edge n. Inputs change and outputs are
  // sampled at the falling edge. rst_n is low at edges 1 to RESET_CYCLES,
  // and bus_in carries bus_word(n) in cycle n.
  int                      last_unknown  [OUTPUTS];
  int                      unknown_after [OUTPUTS];
  logic [OUTPUTS-1:0]      unknown_at_start;
  logic [OUTPUTS-1:0]      unknown_in_reset;
  int                      bus_errors = 0;
  int                      reset_errors = 0;
  int                      failed = 0;
  string                   after;
  string                   from;
  string                   result;

  function automatic logic [BUS_WIDTH:0] bus_word(input int n);
    logic [BUS_WIDTH:0] word;
    for (int i = 0; i < BUS_WIDTH / 32; i++) begin
      word[32*i +: 32] = 32'h9e37_79b9 * (n + 1) + i;
    end
    word[BUS_WIDTH] = n[0];
    return word;
  endfunction

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      last_unknown[i]  = -1;
      unknown_after[i] = 0;
    end
    {bus_in_valid, bus_in_data} = bus_word(0);
    #0.1;
    unknown_at_start = unknown;

    for (int n = 0; n <= RESET_CYCLES + IDLE_CYCLES; n++) begin
      if (n > 0) begin
        @(negedge clk);
      end

      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          last_unknown[i] = n;
          if (n >= RESET_CYCLES) begin
            unknown_after[i]++;
          end
        end
      end
      if (n == RESET_CYCLES) begin
        unknown_in_reset = unknown;
        if (msk_ready !== 1'b0 || rnd_valid !== 1'b0) begin
          $display("ERROR cycle %0d: msk_ready %b, rnd_valid %b while in reset", n, msk_ready, rnd_valid);
          reset_errors++;
        end
      end

      // The bus stages have no reset, so the bus is known two edges after
      // bus_in is driven, in reset too.
      if (n >= 2 && {bus_out_valid, bus_out_data} !== bus_word(n - 2)) begin
        if (bus_errors == 0) begin
          $display("ERROR cycle %0d: bus_out is not bus_in of two cycles before", n);
        end
        bus_errors++;
      end

      // Idle inputs, rst_n released after the last reset edge
      {bus_in_valid, bus_in_data} = bus_word(n);
      if (n == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
    end

    // Report
    $display("%-14s %-10s %-10s %-12s %-11s %s", "output", "at start", "in reset", "after reset",
             "known from", "result");
    for (int i = 0; i < OUTPUTS; i++) begin
      after  = "known";
      from   = $sformatf("cycle %0d", last_unknown[i] + 1);
      result = CONTROL[i] ? "pass" : "reported";
      if (unknown_after[i] > 0) begin
        after = $sformatf("X %0d cycles", unknown_after[i]);
        from  = "never";
        if (CONTROL[i]) begin
          result = "FAIL";
          failed++;
        end
      end
      $display("%-14s %-10s %-10s %-12s %-11s %s", output_name(i),
               unknown_at_start[i] ? "X" : "known", unknown_in_reset[i] ? "X" : "known",
               after, from, result);
    end
    $display("reset: rst_n low at edges 1 to %0d, released for edge %0d, %0d idle cycles",
             RESET_CYCLES, RESET_CYCLES + 1, IDLE_CYCLES);

    if (failed == 0 && bus_errors == 0 && reset_errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d control outputs unknown after reset, %0d bus errors, %0d reset errors",
               failed, bus_errors, reset_errors);
    end
    $finish;
  end

endmodule
