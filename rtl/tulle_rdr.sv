// ============================================================================
// tulle_rdr.sv
// Tulle-RDR renderer engine, top level
// ============================================================================

module tulle_rdr
  import rdr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Mask stream
  input  logic [MASK_WIDTH-1:0]   msk_data,
  input  logic                    msk_first,
  input  logic                    msk_valid,
  output logic                    msk_ready,

  // Render stream
  output logic [RENDER_WIDTH-1:0] rnd_data,
  output logic [1:0]              rnd_kind,
  output logic                    rnd_last,
  output logic                    rnd_valid,
  input  logic                    rnd_ready,

  // Pass-through bus
  input  logic [BUS_WIDTH-1:0]    bus_in_data,
  input  logic                    bus_in_valid,
  output logic [BUS_WIDTH-1:0]    bus_out_data,
  output logic                    bus_out_valid,

  // Scan
  input  logic                    scan_en,
  input  logic [SCAN_PORTS-1:0]   scan_in,
  output logic [SCAN_PORTS-1:0]   scan_out
);

  localparam int SLICE_BITS  = PIXELS * MASK_BITS;
  localparam int TAP_WIDTH   = KERNELS * TAP_BITS;
  localparam int RESULT_BITS = PIXELS * PIXEL_BITS;
  localparam int ROW_BITS    = ROW_PIXELS * MASK_BITS;
  localparam int WINDOW_BITS = STRIP_PIXELS * MASK_BITS;
  localparam int ENTRY_BITS  = RENDER_WIDTH + 3;

  // --------------------------------------------------------------------------
  // Reset pipeline
  // --------------------------------------------------------------------------
  logic             unit_rst_n;
  logic             gather_rst_n;
  logic [TILES-1:0] tile_rst_n;

  rdr_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .unit_rst_n   (unit_rst_n),
    .gather_rst_n (gather_rst_n),
    .tile_rst_n   (tile_rst_n)
  );

  // --------------------------------------------------------------------------
  // Pass-through bus
  // --------------------------------------------------------------------------
  logic [BUS_WIDTH-1:0] bus_mid_data;
  logic                 bus_mid_valid;

  rdr_bus_stage u_bus_stage_north (
    .clk       (clk),
    .in_data   (bus_in_data),
    .in_valid  (bus_in_valid),
    .out_data  (bus_mid_data),
    .out_valid (bus_mid_valid)
  );

  rdr_bus_stage u_bus_stage_south (
    .clk       (clk),
    .in_data   (bus_mid_data),
    .in_valid  (bus_mid_valid),
    .out_data  (bus_out_data),
    .out_valid (bus_out_valid)
  );

  // --------------------------------------------------------------------------
  // Parser and registers
  // --------------------------------------------------------------------------
  logic                    row_beat_valid;
  logic [2:0]              row_beat_index;
  logic [MASK_WIDTH-1:0]   row_beat_data;
  logic                    staging_full;
  logic                    buffer_full_next;
  logic                    kernel_load_valid;
  logic [7:0]              kernel_load_address;
  logic [TAP_WIDTH-1:0]    kernel_load_data;
  logic                    kernel_load_ready;
  logic                    grid_load_valid;
  logic                    grid_load_odd;
  logic [7:0]              grid_load_address;
  logic [63:0]             grid_load_data;
  logic                    grid_load_ready;
  logic                    reg_access;
  logic                    reg_write;
  logic [7:0]              reg_address;
  logic [31:0]             reg_value;
  logic [31:0]             reg_read_data;
  logic                    reg_bad_address;
  logic                    reg_bad_range;
  logic                    error_pulse;
  logic                    discard_pulse;
  logic                    strip_open;
  logic                    strip_open_pulse;
  logic                    sequencer_idle;
  logic [10:0]             rows_received;
  logic [10:0]             passes_finished;
  logic                    resp_valid;
  logic [1:0]              resp_kind;
  logic [RENDER_WIDTH-1:0] resp_data;
  logic                    resp_ready;

  logic [X_BITS-1:0]       strip_x;
  logic [OFFSET_BITS-1:0]  row_offset;
  logic [SHIFT_BITS-1:0]   shift;
  logic                    kernel_set;
  logic [9:0]              strip_y0;
  logic [10:0]             strip_rows;

  rdr_parser u_parser (
    .clk                 (clk),
    .rst_n               (unit_rst_n),
    .port_rst_n          (rst_n),
    .msk_data            (msk_data),
    .msk_first           (msk_first),
    .msk_valid           (msk_valid),
    .msk_ready           (msk_ready),
    .row_beat_valid      (row_beat_valid),
    .row_beat_index      (row_beat_index),
    .row_beat_data       (row_beat_data),
    .staging_full        (staging_full),
    .buffer_full_next    (buffer_full_next),
    .kernel_load_valid   (kernel_load_valid),
    .kernel_load_address (kernel_load_address),
    .kernel_load_data    (kernel_load_data),
    .kernel_load_ready   (kernel_load_ready),
    .kernel_set          (kernel_set),
    .grid_load_valid     (grid_load_valid),
    .grid_load_odd       (grid_load_odd),
    .grid_load_address   (grid_load_address),
    .grid_load_data      (grid_load_data),
    .grid_load_ready     (grid_load_ready),
    .reg_access          (reg_access),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_value           (reg_value),
    .reg_read_data       (reg_read_data),
    .reg_bad_address     (reg_bad_address),
    .reg_bad_range       (reg_bad_range),
    .error_pulse         (error_pulse),
    .discard_pulse       (discard_pulse),
    .strip_open          (strip_open),
    .strip_rows          (strip_rows),
    .strip_open_pulse    (strip_open_pulse),
    .sequencer_idle      (sequencer_idle),
    .rows_received       (rows_received),
    .resp_valid          (resp_valid),
    .resp_kind           (resp_kind),
    .resp_data           (resp_data),
    .resp_ready          (resp_ready)
  );

  rdr_regs u_regs (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .access           (reg_access),
    .write            (reg_write),
    .address          (reg_address),
    .value            (reg_value),
    .read_data        (reg_read_data),
    .bad_address      (reg_bad_address),
    .bad_range        (reg_bad_range),
    .strip_x          (strip_x),
    .row_offset       (row_offset),
    .shift            (shift),
    .kernel_set       (kernel_set),
    .strip_y0         (strip_y0),
    .strip_rows       (strip_rows),
    .strip_open_pulse (strip_open_pulse),
    .rows_received    (rows_received),
    .passes_finished  (passes_finished),
    .strip_open       (strip_open),
    .error_pulse      (error_pulse),
    .discard_pulse    (discard_pulse)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic                 row_written;
  logic                 row_read;
  logic [5:0]           row_address;
  logic                 kernel_read;
  logic [7:0]           kernel_address;
  logic                 issue_tap_valid;
  logic                 issue_tap_first;
  logic                 issue_tap_last;
  logic                 grid_read;
  logic [7:0]           grid_even_address;
  logic [7:0]           grid_odd_address;
  logic                 issue_node_swap;
  logic [2:0]           issue_node_tag;
  logic [FRAC_BITS-1:0] issue_node_fy;
  logic                 pass_room;
  logic                 pass_done;
  logic                 pass_start;
  logic                 pass_final;

  rdr_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (unit_rst_n),
    .strip_column      (strip_x[X_BITS-1:FRAC_BITS]),
    .strip_y0          (strip_y0),
    .strip_rows        (strip_rows),
    .kernel_set        (kernel_set),
    .strip_open_pulse  (strip_open_pulse),
    .row_written       (row_written),
    .row_read          (row_read),
    .row_address       (row_address),
    .kernel_read       (kernel_read),
    .kernel_address    (kernel_address),
    .tap_valid         (issue_tap_valid),
    .tap_first         (issue_tap_first),
    .tap_last          (issue_tap_last),
    .grid_read         (grid_read),
    .grid_even_address (grid_even_address),
    .grid_odd_address  (grid_odd_address),
    .node_swap         (issue_node_swap),
    .node_tag          (issue_node_tag),
    .node_fy           (issue_node_fy),
    .pass_room         (pass_room),
    .pass_done         (pass_done),
    .pass_start        (pass_start),
    .pass_final        (pass_final),
    .strip_open        (strip_open),
    .passes_finished   (passes_finished),
    .idle              (sequencer_idle)
  );

  // --------------------------------------------------------------------------
  // Row buffer and aligner
  // --------------------------------------------------------------------------
  logic [ROW_BITS-1:0]    row_data;
  logic [WINDOW_BITS-1:0] window;

  rdr_row_buffer u_row_buffer (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .beat_valid       (row_beat_valid),
    .beat_index       (row_beat_index),
    .beat_data        (row_beat_data),
    .staging_full     (staging_full),
    .strip_reset      (strip_open_pulse),
    .release_row      (pass_start),
    .row_written      (row_written),
    .buffer_full_next (buffer_full_next),
    .row_read         (row_read),
    .row_address      (row_address),
    .row_data         (row_data)
  );

  rdr_aligner u_aligner (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .row_data   (row_data),
    .row_read   (row_read),
    .row_offset (row_offset),
    .window     (window)
  );

  // --------------------------------------------------------------------------
  // Kernel and grid stores
  // --------------------------------------------------------------------------
  logic [TAP_WIDTH-1:0]  tap_coef;
  logic                  tap_valid;
  logic                  tap_first;
  logic                  tap_last;
  logic [NODE_WIDTH-1:0] node_data;
  logic                  node_valid;
  logic [2:0]            node_tag;
  logic [FRAC_BITS-1:0]  node_fy;

  rdr_kernel_store u_kernel_store (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .load_valid   (kernel_load_valid),
    .load_address (kernel_load_address),
    .load_data    (kernel_load_data),
    .load_ready   (kernel_load_ready),
    .read         (kernel_read),
    .read_address (kernel_address),
    .issue_valid  (issue_tap_valid),
    .issue_first  (issue_tap_first),
    .issue_last   (issue_tap_last),
    .tap_coef     (tap_coef),
    .tap_valid    (tap_valid),
    .tap_first    (tap_first),
    .tap_last     (tap_last)
  );

  rdr_grid_store u_grid_store (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .load_valid   (grid_load_valid),
    .load_odd     (grid_load_odd),
    .load_address (grid_load_address),
    .load_data    (grid_load_data),
    .load_ready   (grid_load_ready),
    .read         (grid_read),
    .even_address (grid_even_address),
    .odd_address  (grid_odd_address),
    .issue_swap   (issue_node_swap),
    .issue_tag    (issue_node_tag),
    .issue_fy     (issue_node_fy),
    .node_data    (node_data),
    .node_valid   (node_valid),
    .node_tag     (node_tag),
    .node_fy      (node_fy)
  );

  // --------------------------------------------------------------------------
  // Spine
  // --------------------------------------------------------------------------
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
  logic [TILES*RESULT_BITS-1:0] tile_pix_data;
  logic [TILES-1:0]             tile_pix_valid;
  logic [TILES*RESULT_BITS-1:0] gather_pix_data;
  logic [TILES-1:0]             gather_pix_valid;
  logic                         pix_taken;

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
    .cfg_strip_x      (strip_x),
    .cfg_shift        (shift),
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
      .pix_data       (tile_pix_data[t*RESULT_BITS +: RESULT_BITS]),
      .pix_valid      (tile_pix_valid[t]),
      .pix_taken      (tile_pix_taken[t]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[TOP_CHAINS + t*TILE_CHAINS +: TILE_CHAINS]),
      .scan_out       (scan_out[TOP_CHAINS + t*TILE_CHAINS +: TILE_CHAINS])
    );
  end

  // The top's own chains are stitched by the flow after synthesis
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // --------------------------------------------------------------------------
  // Output gather and queue
  // --------------------------------------------------------------------------
  logic                  queue_write;
  logic [ENTRY_BITS-1:0] queue_entry;
  logic [7:0]            queue_free;

  rdr_gather u_gather (
    .clk            (clk),
    .rst_n          (gather_rst_n),
    .tile_pix_data  (gather_pix_data),
    .tile_pix_valid (gather_pix_valid),
    .pix_taken      (pix_taken),
    .pass_start     (pass_start),
    .pass_final     (pass_final),
    .strip_open     (strip_open_pulse),
    .strip_rows     (strip_rows),
    .pass_room      (pass_room),
    .pass_done      (pass_done),
    .resp_valid     (resp_valid),
    .resp_kind      (resp_kind),
    .resp_data      (resp_data),
    .resp_ready     (resp_ready),
    .write          (queue_write),
    .write_entry    (queue_entry),
    .free           (queue_free)
  );

  rdr_out_fifo u_out_fifo (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .write       (queue_write),
    .write_entry (queue_entry),
    .free        (queue_free),
    .rnd_data    (rnd_data),
    .rnd_kind    (rnd_kind),
    .rnd_last    (rnd_last),
    .rnd_valid   (rnd_valid),
    .rnd_ready   (rnd_ready)
  );

endmodule
