// ============================================================================
// rdr_spine.sv
// Broadcast and result registers between centre and tiles
// ============================================================================

module rdr_spine
  import rdr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // From the centre
  input  logic [STRIP_PIXELS*MASK_BITS-1:0]   window,
  input  logic [KERNELS*TAP_BITS-1:0]         tap_coef,
  input  logic                                tap_valid,
  input  logic                                tap_first,
  input  logic                                tap_last,
  input  logic [NODE_WIDTH-1:0]               node_data,
  input  logic                                node_valid,
  input  logic [2:0]                          node_tag,
  input  logic [FRAC_BITS-1:0]                node_fy,
  input  logic [X_BITS-1:0]                   cfg_strip_x,
  input  logic [SHIFT_BITS-1:0]               cfg_shift,
  input  logic                                pix_taken,

  // To the tiles
  output logic [TILES*PIXELS*MASK_BITS-1:0]   tile_win_pixels,
  output logic [TILES*KERNELS*TAP_BITS-1:0]   tile_tap_coef,
  output logic [TILES-1:0]                    tile_tap_valid,
  output logic [TILES-1:0]                    tile_tap_first,
  output logic [TILES-1:0]                    tile_tap_last,
  output logic [TILES*NODE_WIDTH-1:0]         tile_node_data,
  output logic [TILES-1:0]                    tile_node_valid,
  output logic [TILES*3-1:0]                  tile_node_tag,
  output logic [TILES*FRAC_BITS-1:0]          tile_node_fy,
  output logic [TILES*X_BITS-1:0]             tile_cfg_strip_x,
  output logic [TILES*SHIFT_BITS-1:0]         tile_cfg_shift,
  output logic [TILES-1:0]                    tile_pix_taken,

  // Results
  input  logic [TILES*PIXELS*PIXEL_BITS-1:0]  tile_pix_data,
  input  logic [TILES-1:0]                    tile_pix_valid,
  output logic [TILES*PIXELS*PIXEL_BITS-1:0]  gather_pix_data,
  output logic [TILES-1:0]                    gather_pix_valid
);

  localparam int TAP_WIDTH      = KERNELS * TAP_BITS;
  localparam int TILES_PER_COPY = 4;
  localparam int COPIES         = TILES / TILES_PER_COPY;

  // --------------------------------------------------------------------------
  // Window slices
  // --------------------------------------------------------------------------
  // Every slice goes to one tile only. No reset, because tap_valid qualifies
  // the window at the tile.
  always_ff @(posedge clk) begin
    tile_win_pixels <= window;
  end

  // --------------------------------------------------------------------------
  // Broadcast copies
  // --------------------------------------------------------------------------
  // One copy of the tap, node and configuration registers drives each group
  // of four neighbouring tiles. The keep attribute on the processes stops
  // synthesis from merging the copies back into one register for all 16
  // tiles (on the variables alone it does not).
  for (genvar g = 0; g < COPIES; g++) begin : gen_copy
    logic [TAP_WIDTH-1:0]  tap_coef_q;
    logic                  tap_valid_q;
    logic                  tap_first_q;
    logic                  tap_last_q;
    logic [NODE_WIDTH-1:0] node_data_q;
    logic                  node_valid_q;
    logic [2:0]            node_tag_q;
    logic [FRAC_BITS-1:0]  node_fy_q;
    logic [X_BITS-1:0]     strip_x_q;
    logic [SHIFT_BITS-1:0] shift_q;
    logic                  pix_taken_q;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        tap_valid_q  <= 1'b0;
        tap_first_q  <= 1'b0;
        tap_last_q   <= 1'b0;
        node_valid_q <= 1'b0;
        node_tag_q   <= '0;
        node_fy_q    <= '0;
        strip_x_q    <= '0;
        shift_q      <= '0;
        pix_taken_q  <= 1'b0;
      end else begin
        tap_valid_q  <= tap_valid;
        tap_first_q  <= tap_first;
        tap_last_q   <= tap_last;
        node_valid_q <= node_valid;
        node_tag_q   <= node_tag;
        node_fy_q    <= node_fy;
        strip_x_q    <= cfg_strip_x;
        shift_q      <= cfg_shift;
        pix_taken_q  <= pix_taken;
      end
    end

    // Tap and node words are qualified by their valid at the tile
    (* keep *) always_ff @(posedge clk) begin
      tap_coef_q  <= tap_coef;
      node_data_q <= node_data;
    end

    for (genvar k = 0; k < TILES_PER_COPY; k++) begin : gen_tile
      localparam int TILE = g * TILES_PER_COPY + k;

      assign tile_tap_coef[TILE*TAP_WIDTH +: TAP_WIDTH]        = tap_coef_q;
      assign tile_tap_valid[TILE]                              = tap_valid_q;
      assign tile_tap_first[TILE]                              = tap_first_q;
      assign tile_tap_last[TILE]                               = tap_last_q;
      assign tile_node_data[TILE*NODE_WIDTH +: NODE_WIDTH]     = node_data_q;
      assign tile_node_valid[TILE]                             = node_valid_q;
      assign tile_node_tag[TILE*3 +: 3]                        = node_tag_q;
      assign tile_node_fy[TILE*FRAC_BITS +: FRAC_BITS]         = node_fy_q;
      assign tile_cfg_strip_x[TILE*X_BITS +: X_BITS]           = strip_x_q;
      assign tile_cfg_shift[TILE*SHIFT_BITS +: SHIFT_BITS]     = shift_q;
      assign tile_pix_taken[TILE]                              = pix_taken_q;
    end
  end

  // --------------------------------------------------------------------------
  // Result registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_pix_valid <= '0;
    end else begin
      gather_pix_valid <= tile_pix_valid;
    end
  end

  // Result data is read by the gather only under its valid
  always_ff @(posedge clk) begin
    gather_pix_data <= tile_pix_data;
  end

endmodule
