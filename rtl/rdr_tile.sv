// ============================================================================
// rdr_tile.sv
// Hardened tile of PIXELS adjacent output pixels
// ============================================================================

module rdr_tile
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

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic [MASK_BITS*PIXELS-1:0]  pin_pixels;
  logic [KERNELS*TAP_BITS-1:0]  pin_taps;
  logic                         pin_tap_valid;
  logic                         pin_tap_first;
  logic                         pin_tap_last;
  logic [NODE_WIDTH-1:0]        pin_node_data;
  logic                         pin_node_valid;
  logic [2:0]                   pin_node_tag;
  logic [FRAC_BITS-1:0]         pin_node_fy;
  logic [X_BITS-1:0]            pin_strip_x;
  logic [SHIFT_BITS-1:0]        pin_shift;
  logic [3:0]                   pin_tile_index;
  logic                         pin_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_pixels     <= '0;
      pin_taps       <= '0;
      pin_tap_valid  <= 1'b0;
      pin_tap_first  <= 1'b0;
      pin_tap_last   <= 1'b0;
      pin_node_data  <= '0;
      pin_node_valid <= 1'b0;
      pin_node_tag   <= '0;
      pin_node_fy    <= '0;
      pin_strip_x    <= '0;
      pin_shift      <= '0;
      pin_tile_index <= '0;
      pin_taken      <= 1'b0;
    end else begin
      pin_pixels     <= win_pixels;
      pin_taps       <= tap_coef;
      pin_tap_valid  <= tap_valid;
      pin_tap_first  <= tap_first;
      pin_tap_last   <= tap_last;
      pin_node_data  <= node_data;
      pin_node_valid <= node_valid;
      pin_node_tag   <= node_tag;
      pin_node_fy    <= node_fy;
      pin_strip_x    <= cfg_strip_x;
      pin_shift      <= cfg_shift;
      pin_tile_index <= cfg_tile_index;
      pin_taken      <= pix_taken;
    end
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic                                  sums_load;
  logic [KERNELS*PIXELS*ACC_BITS-1:0]    sums;
  logic [KERNELS*PIXELS*COEF_BITS-1:0]   coefs;

  rdr_mac_array u_mac_array (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .pixels      (pin_pixels),
    .taps        (pin_taps),
    .tap_valid   (pin_tap_valid),
    .tap_first   (pin_tap_first),
    .tap_last    (pin_tap_last),
    .sums_load   (sums_load),
    .sums        (sums)
  );

  rdr_coef_eval u_coef_eval (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .node_data   (pin_node_data),
    .node_valid  (pin_node_valid),
    .node_tag    (pin_node_tag),
    .node_fy     (pin_node_fy),
    .strip_x     (pin_strip_x),
    .tile_index  (pin_tile_index),
    .bank_load   (sums_load),
    .coefs       (coefs)
  );

  rdr_weight u_weight (
    .clk         (clk),
    .reset_n     (reset_n),
    .start       (sums_load),
    .sums        (sums),
    .coefs       (coefs),
    .shift       (pin_shift),
    .taken       (pin_taken),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid)
  );

  // Chains are stitched in the flow
  assign scan_out = '0;

endmodule
