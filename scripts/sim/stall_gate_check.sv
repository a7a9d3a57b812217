// ============================================================================
// stall_gate_check.sv
// Tile clock gates closed in the stalled window
// ============================================================================

// ----------------------------------------------------------------------------
// One gate
// ----------------------------------------------------------------------------

// The enables are sampled before the edge, which is the value that the
// gate's latch holds for that edge.
module stall_gate_watch #(
  parameter int    TILE = 0,
  parameter string GATE = ""
) (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  always @(posedge clk) begin
    if (tulle_rdr_tb.stall_window && (enable !== 1'b0 || test_enable !== 1'b0))
      tulle_rdr_tb.fail($sformatf(
          "stalled window: clock gate %s of tile %0d is enabled (enable %b, test enable %b)",
          GATE, TILE, enable, test_enable));
  end

endmodule

// ----------------------------------------------------------------------------
// Every gate of every tile
// ----------------------------------------------------------------------------

// Each gate is named by its path, so a gate that is renamed or removed stops
// the build instead of leaving a tile unchecked. A new gate must be added
// here.
module stall_gate_check;

  import rdr_pkg::*;

  localparam int GATES = 9;

  int window_cycles;

  initial
    window_cycles = 0;

  always @(posedge tulle_rdr_tb.clk) begin
    if (tulle_rdr_tb.stall_window)
      window_cycles++;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile

    stall_gate_watch #(.TILE(t), .GATE("u_mac_array.u_product_gate")) u_product (
      .clk         (tulle_rdr_tb.clk),
      .enable      (tulle_rdr_tb.dut.gen_tile[t].u_tile.u_mac_array.u_product_gate.enable),
      .test_enable (tulle_rdr_tb.dut.gen_tile[t].u_tile.u_mac_array.u_product_gate.test_enable)
    );

    stall_gate_watch #(.TILE(t), .GATE("u_mac_array.u_accumulate_gate")) u_accumulate (
      .clk         (tulle_rdr_tb.clk),
      .enable      (tulle_rdr_tb.dut.gen_tile[t].u_tile.u_mac_array.u_accumulate_gate.enable),
      .test_enable (tulle_rdr_tb.dut.gen_tile[t].u_tile.u_mac_array.u_accumulate_gate.test_enable)
    );

    stall_gate_watch #(.TILE(t), .GATE("u_mac_array.u_hold_gate")) u_hold (
      .clk         (tulle_rdr_tb.clk),
      .enable      (tulle_rdr_tb.dut.gen_tile[t].u_tile.u_mac_array.u_hold_gate.enable),
      .test_enable (tulle_rdr_tb.dut.gen_tile[t].u_tile.u_mac_array.u_hold_gate.test_enable)
    );

    for (genvar s = 0; s < NODE_BEATS; s++) begin : g_slot
      stall_gate_watch #(.TILE(t), .GATE($sformatf("u_coef_eval.g_slot[%0d].u_slot_gate", s))) u_slot (
        .clk         (tulle_rdr_tb.clk),
        .enable      (tulle_rdr_tb.dut.gen_tile[t].u_tile.u_coef_eval.g_slot[s].u_slot_gate.enable),
        .test_enable (tulle_rdr_tb.dut.gen_tile[t].u_tile.u_coef_eval.g_slot[s].u_slot_gate.test_enable)
      );
    end

    stall_gate_watch #(.TILE(t), .GATE("u_coef_eval.u_fill_gate")) u_fill (
      .clk         (tulle_rdr_tb.clk),
      .enable      (tulle_rdr_tb.dut.gen_tile[t].u_tile.u_coef_eval.u_fill_gate.enable),
      .test_enable (tulle_rdr_tb.dut.gen_tile[t].u_tile.u_coef_eval.u_fill_gate.test_enable)
    );

    stall_gate_watch #(.TILE(t), .GATE("u_coef_eval.u_bank_gate")) u_bank (
      .clk         (tulle_rdr_tb.clk),
      .enable      (tulle_rdr_tb.dut.gen_tile[t].u_tile.u_coef_eval.u_bank_gate.enable),
      .test_enable (tulle_rdr_tb.dut.gen_tile[t].u_tile.u_coef_eval.u_bank_gate.test_enable)
    );

  end

  // The run script reads this line, so a window that never opened fails.
  final
    $display("STALL GATES %0d gates in %0d tiles checked over %0d window cycles",
             GATES * TILES, TILES, window_cycles);

endmodule

bind tulle_rdr_tb stall_gate_check u_stall_gates ();
