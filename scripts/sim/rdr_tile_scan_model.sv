// ============================================================================
// rdr_tile_scan_model.sv
// Scan-only stand-in for the tile
// ============================================================================

// Each chain is a row of inverting stages of the tile's own chain length.
// Outside shift the stages go unknown, as a capture of unknown logic would.
module rdr_tile_scan_model
  import rdr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [MASK_BITS*PIXELS-1:0]     win_pixels,
  input  logic [KERNELS*TAP_BITS-1:0]     tap_coef,
  input  logic                            tap_valid,
  input  logic                            tap_first,
  input  logic                            tap_last,

  input  logic [NODE_WIDTH-1:0]           node_data,
  input  logic                            node_valid,
  input  logic [2:0]                      node_tag,
  input  logic [FRAC_BITS-1:0]            node_fy,

  input  logic [X_BITS-1:0]               cfg_strip_x,
  input  logic [SHIFT_BITS-1:0]           cfg_shift,
  input  logic [3:0]                      cfg_tile_index,

  output logic [PIXEL_BITS*PIXELS-1:0]    pix_data,
  output logic                            pix_valid,
  input  logic                            pix_taken,

  input  logic                            scan_en,
  input  logic [TILE_CHAINS-1:0]          scan_in,
  output logic [TILE_CHAINS-1:0]          scan_out
);

  localparam logic [16*TILE_CHAINS-1:0] LENGTHS = `TILE_SCAN_LENGTHS;

  assign pix_data  = 'x;
  assign pix_valid = 1'bx;

  for (genvar k = 0; k < TILE_CHAINS; k++) begin : g_chain
    localparam int LENGTH = int'(LENGTHS[16*k +: 16]);

    logic [LENGTH-1:0] stages;

    always @(posedge clk) begin
      if (scan_en === 1'b1) begin
        stages <= ~{stages[LENGTH-2:0], scan_in[k]};
      end else begin
        stages <= 'x;
      end
    end

    assign scan_out[k] = stages[LENGTH-1];
  end

endmodule
