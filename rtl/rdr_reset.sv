// ============================================================================
// rdr_reset.sv
// Registered reset for the top units and tiles
// ============================================================================

module rdr_reset
  import rdr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             unit_rst_n,
  output logic             gather_rst_n,
  output logic [TILES-1:0] tile_rst_n
);

  // The keep attributes stop synthesis from merging these equal flops. Each
  // tile flop is placed beside its own tile.
  (* keep *) always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // The gather enters reset with the other units and leaves it one cycle
  // later, together with the tiles. Otherwise it rearms while their stale
  // pix_valid is still on the spine and writes an old pass into the queue.
  (* keep *) always_ff @(posedge clk) begin
    gather_rst_n <= rst_n & unit_rst_n;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    (* keep *) always_ff @(posedge clk) begin
      tile_rst_n[t] <= rst_n;
    end
  end

endmodule
