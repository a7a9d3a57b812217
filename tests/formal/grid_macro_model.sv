// ============================================================================
// grid_macro_model.sv
// Grid macro with free read data, for proofs
// ============================================================================

// Read data takes any value in an enabled cycle and is held otherwise, as in
// the macro. The contents are left out, so the model covers every grid.
// any_data has no driver, which the SAT solver treats as a free value in
// every cycle.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  wire [63:0] any_data;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= any_data;
    end
  end

endmodule
