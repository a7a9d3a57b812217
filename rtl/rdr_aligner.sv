// ============================================================================
// rdr_aligner.sv
// Row register and window register
// ============================================================================

module rdr_aligner
  import rdr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [ROW_PIXELS*MASK_BITS-1:0]     row_data,
  input  logic                                row_read,
  input  logic [OFFSET_BITS-1:0]              row_offset,
  output logic [STRIP_PIXELS*MASK_BITS-1:0]   window
);

  localparam int HELD_BITS   = WINDOW_PIXELS * MASK_BITS;
  localparam int WINDOW_BITS = STRIP_PIXELS * MASK_BITS;

  // --------------------------------------------------------------------------
  // Read strobe
  // --------------------------------------------------------------------------
  logic row_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_capture <= 1'b0;
    end else begin
      row_capture <= row_read;
    end
  end

  // --------------------------------------------------------------------------
  // Row register
  // --------------------------------------------------------------------------
  // The row register is loaded with the W + 8 pixels from the row offset on
  // and then moves one pixel down every cycle, so in the k-th cycle after the
  // load it holds the window of tap column k. This replaces a 9-way shifter
  // in front of the window register. The row and window registers have no
  // reset, because no tile uses a window outside tap_valid.
  logic [HELD_BITS-1:0] row_shifted;
  logic [HELD_BITS-1:0] row_held;

  assign row_shifted = HELD_BITS'(row_data >> (MASK_BITS * row_offset));

  always_ff @(posedge clk) begin
    if (row_capture) begin
      row_held <= row_shifted;
    end else begin
      row_held <= row_held >> MASK_BITS;
    end
  end

  // --------------------------------------------------------------------------
  // Window register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    window <= row_held[WINDOW_BITS-1:0];
  end

endmodule
