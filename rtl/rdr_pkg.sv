// ============================================================================
// rdr_pkg.sv
// Sizes shared by every Tulle-RDR unit
// ============================================================================

package rdr_pkg;

  // Tile width, set from the first synthesis
  localparam int PIXELS = 3;

  // Strip and pass
  localparam int TILES         = 16;
  localparam int STRIP_PIXELS  = TILES * PIXELS;
  localparam int KERNELS       = 4;
  localparam int KERNEL_SIZE   = 9;
  localparam int TAPS          = KERNEL_SIZE * KERNEL_SIZE;
  localparam int PASS_CYCLES   = TAPS + 1;
  localparam int ROW_PIXELS    = 96;
  localparam int ROW_DEPTH     = 64;
  localparam int WINDOW_PIXELS = STRIP_PIXELS + KERNEL_SIZE - 1;
  localparam int MAX_OFFSET    = ROW_PIXELS - WINDOW_PIXELS;
  localparam int OFFSET_BITS   = $clog2(MAX_OFFSET + 1);

  // Formats
  localparam int MASK_BITS   = 8;
  localparam int TAP_BITS    = 12;
  localparam int ACC_BITS    = 28;
  localparam int COEF_BITS   = 16;
  localparam int COEF_FRAC   = 14;
  localparam int PIXEL_BITS  = 12;
  localparam int SHIFT_BITS  = 6;
  localparam int X_BITS      = 10;
  localparam int FRAC_BITS   = 6;
  localparam int GRID_NODES  = 17;

  // Streams
  localparam int MASK_WIDTH      = 128;
  localparam int RENDER_WIDTH    = 96;
  localparam int BEATS_PER_PASS  = STRIP_PIXELS * PIXEL_BITS / RENDER_WIDTH;
  localparam int BUS_WIDTH       = 512;
  localparam int FIFO_DEPTH      = 128;

  // Node beats
  localparam int NODE_WIDTH = 2 * KERNELS * COEF_BITS;
  localparam int NODE_BEATS = 4;

  // Scan
  localparam int TILE_CHAINS = 7;
  localparam int TOP_CHAINS  = 17;
  localparam int SCAN_PORTS  = TOP_CHAINS + TILES * TILE_CHAINS;

  // Render beat kinds
  localparam logic [1:0] KIND_PIXELS = 2'd0;
  localparam logic [1:0] KIND_READ   = 2'd1;
  localparam logic [1:0] KIND_ERROR  = 2'd2;
  localparam logic [1:0] KIND_CRC    = 2'd3;

endpackage
