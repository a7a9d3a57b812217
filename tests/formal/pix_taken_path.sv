// ============================================================================
// pix_taken_path.sv
// Spine, tiles and gather of one miter copy
// ============================================================================

module pix_taken_path
  import rdr_pkg::*;
(
  input  logic                                clk,
  input  logic                                unit_rst_n,
  input  logic                                gather_rst_n,
  input  logic [TILES-1:0]                    tile_rst_n,

  // Centre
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

  // Tile results, cut at the tile pins
  input  logic [TILES*PIXELS*PIXEL_BITS-1:0]  tile_pix_data,

  // Sequencer, parser and queue
  input  logic                                pass_start,
  input  logic                                pass_final,
  input  logic                                strip_open,
  input  logic [10:0]                         strip_rows,
  output logic                                pass_room,
  output logic                                pass_done,
  input  logic                                resp_valid,
  input  logic [1:0]                          resp_kind,
  input  logic [RENDER_WIDTH-1:0]             resp_data,
  output logic                                resp_ready,
  output logic                                write,
  output logic [RENDER_WIDTH+2:0]             write_entry,
  input  logic [7:0]                          free
);

  localparam int SLICE_BITS  = PIXELS * MASK_BITS;
  localparam int TAP_WIDTH   = KERNELS * TAP_BITS;
  localparam int RESULT_BITS = PIXELS * PIXEL_BITS;

  logic [TILES*SLICE_BITS-1:0]  tile_win_pixels;
  logic [TILES*TAP_WIDTH-1:0]   tile_tap_coef;
  logic [TILES-1:0]             tile_tap_valid;
  logic [TILES-1:0]             tile_tap_first;
  logic [TILES-1:0]             tile_tap_last;
  logic [TILES*NODE_WIDTH-1:0]  tile_node_data;
  logic [TILES-1:0]             tile_node_valid;
  logic [TILES*3-1:0]           tile_node_tag;
  logic [TILES*FRAC_BITS-1:0]   tile_node_fy;
  logic [TILES*X_BITS-1:0]      tile_cfg_strip_x;
  logic [TILES*SHIFT_BITS-1:0]  tile_cfg_shift;
  logic [TILES-1:0]             tile_pix_taken;
  logic [TILES-1:0]             tile_pix_valid;
  logic [TILES*RESULT_BITS-1:0] gather_pix_data;
  logic [TILES-1:0]             gather_pix_valid;
  logic                         pix_taken;

  // --------------------------------------------------------------------------
  // Spine
  // --------------------------------------------------------------------------

  rdr_spine u_spine (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .window           (window),
    .tap_coef         (tap_coef),
    .tap_valid        (tap_valid),
    .tap_first        (tap_first),
    .tap_last         (tap_last),
    .node_data        (node_data),
    .node_valid       (node_valid),
    .node_tag         (node_tag),
    .node_fy          (node_fy),
    .cfg_strip_x      (cfg_strip_x),
    .cfg_shift        (cfg_shift),
    .pix_taken        (pix_taken),
    .tile_win_pixels  (tile_win_pixels),
    .tile_tap_coef    (tile_tap_coef),
    .tile_tap_valid   (tile_tap_valid),
    .tile_tap_first   (tile_tap_first),
    .tile_tap_last    (tile_tap_last),
    .tile_node_data   (tile_node_data),
    .tile_node_valid  (tile_node_valid),
    .tile_node_tag    (tile_node_tag),
    .tile_node_fy     (tile_node_fy),
    .tile_cfg_strip_x (tile_cfg_strip_x),
    .tile_cfg_shift   (tile_cfg_shift),
    .tile_pix_taken   (tile_pix_taken),
    .tile_pix_data    (tile_pix_data),
    .tile_pix_valid   (tile_pix_valid),
    .gather_pix_data  (gather_pix_data),
    .gather_pix_valid (gather_pix_valid)
  );

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

  // The tile's pix_data is left open and the spine reads tile_pix_data
  // instead, because no register behind pix_taken feeds pix_data. The proof
  // then drops the multipliers and keeps the result handshake.
  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    rdr_tile u_tile (
      .clk            (clk),
      .rst_n          (tile_rst_n[t]),
      .win_pixels     (tile_win_pixels[t*SLICE_BITS +: SLICE_BITS]),
      .tap_coef       (tile_tap_coef[t*TAP_WIDTH +: TAP_WIDTH]),
      .tap_valid      (tile_tap_valid[t]),
      .tap_first      (tile_tap_first[t]),
      .tap_last       (tile_tap_last[t]),
      .node_data      (tile_node_data[t*NODE_WIDTH +: NODE_WIDTH]),
      .node_valid     (tile_node_valid[t]),
      .node_tag       (tile_node_tag[t*3 +: 3]),
      .node_fy        (tile_node_fy[t*FRAC_BITS +: FRAC_BITS]),
      .cfg_strip_x    (tile_cfg_strip_x[t*X_BITS +: X_BITS]),
      .cfg_shift      (tile_cfg_shift[t*SHIFT_BITS +: SHIFT_BITS]),
      .cfg_tile_index (4'(t)),
      .pix_data       (),
      .pix_valid      (tile_pix_valid[t]),
      .pix_taken      (tile_pix_taken[t]),
      .scan_en        (1'b0),
      .scan_in        ('0),
      .scan_out       ()
    );

    // Registers from the tap_last pin to pix_valid, for the invariant
    logic [21:0] control;

    assign control = {u_tile.reset_n,
                      u_tile.pin_tap_last,
                      u_tile.u_mac_array.product_last,
                      u_tile.u_mac_array.sums_load,
                      u_tile.u_weight.issue_run,
                      u_tile.u_weight.issue_index,
                      u_tile.u_weight.operand_valid,
                      u_tile.u_weight.operand_last,
                      u_tile.u_weight.operand_final,
                      u_tile.u_weight.partial_valid,
                      u_tile.u_weight.partial_last,
                      u_tile.u_weight.partial_final,
                      u_tile.u_weight.product_valid,
                      u_tile.u_weight.product_last,
                      u_tile.u_weight.product_final,
                      u_tile.u_weight.total_valid,
                      u_tile.u_weight.total_final,
                      u_tile.u_weight.quotient_valid,
                      u_tile.u_weight.quotient_final};
  end

  // --------------------------------------------------------------------------
  // Gather
  // --------------------------------------------------------------------------

  rdr_gather u_gather (
    .clk            (clk),
    .rst_n          (gather_rst_n),
    .tile_pix_data  (gather_pix_data),
    .tile_pix_valid (gather_pix_valid),
    .pix_taken      (pix_taken),
    .pass_start     (pass_start),
    .pass_final     (pass_final),
    .strip_open     (strip_open),
    .strip_rows     (strip_rows),
    .pass_room      (pass_room),
    .pass_done      (pass_done),
    .resp_valid     (resp_valid),
    .resp_kind      (resp_kind),
    .resp_data      (resp_data),
    .resp_ready     (resp_ready),
    .write          (write),
    .write_entry    (write_entry),
    .free           (free)
  );

endmodule
