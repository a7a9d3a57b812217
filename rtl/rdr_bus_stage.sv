// ============================================================================
// rdr_bus_stage.sv
// One flop stage of the pass-through bus
// ============================================================================

module rdr_bus_stage
  import rdr_pkg::*;
(
  input  logic                 clk,
  input  logic [BUS_WIDTH-1:0] in_data,
  input  logic                 in_valid,
  output logic [BUS_WIDTH-1:0] out_data,
  output logic                 out_valid
);

  // No reset. The bus has no ready, so every beat must pass through during
  // the engine's reset as well.
  always_ff @(posedge clk) begin
    out_data  <= in_data;
    out_valid <= in_valid;
  end

endmodule
