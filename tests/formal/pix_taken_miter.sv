// ============================================================================
// pix_taken_miter.sv
// Induction miter of the spine's pix_taken mutant
// ============================================================================

module pix_taken_miter
  import rdr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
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
  input  logic [TILES*PIXELS*PIXEL_BITS-1:0]  tile_pix_data,
  input  logic                                pass_start,
  input  logic                                pass_final,
  input  logic                                strip_open,
  input  logic [10:0]                         strip_rows,
  input  logic                                resp_valid,
  input  logic [1:0]                          resp_kind,
  input  logic [RENDER_WIDTH-1:0]             resp_data,
  input  logic [7:0]                          free
);

  // Tiles behind copy 1 of the spine's broadcast registers
  localparam int STUCK_FIRST = 4;
  localparam int STUCK_LAST  = 7;

  // --------------------------------------------------------------------------
  // Reset pipeline, shared by both copies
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
  // Copies
  // --------------------------------------------------------------------------

  logic                    pass_room_original;
  logic                    pass_done_original;
  logic                    resp_ready_original;
  logic                    write_original;
  logic [RENDER_WIDTH+2:0] write_entry_original;
  logic                    pass_room_mutant;
  logic                    pass_done_mutant;
  logic                    resp_ready_mutant;
  logic                    write_mutant;
  logic [RENDER_WIDTH+2:0] write_entry_mutant;

  pix_taken_path original (
    .clk           (clk),
    .unit_rst_n    (unit_rst_n),
    .gather_rst_n  (gather_rst_n),
    .tile_rst_n    (tile_rst_n),
    .window        (window),
    .tap_coef      (tap_coef),
    .tap_valid     (tap_valid),
    .tap_first     (tap_first),
    .tap_last      (tap_last),
    .node_data     (node_data),
    .node_valid    (node_valid),
    .node_tag      (node_tag),
    .node_fy       (node_fy),
    .cfg_strip_x   (cfg_strip_x),
    .cfg_shift     (cfg_shift),
    .tile_pix_data (tile_pix_data),
    .pass_start    (pass_start),
    .pass_final    (pass_final),
    .strip_open    (strip_open),
    .strip_rows    (strip_rows),
    .pass_room     (pass_room_original),
    .pass_done     (pass_done_original),
    .resp_valid    (resp_valid),
    .resp_kind     (resp_kind),
    .resp_data     (resp_data),
    .resp_ready    (resp_ready_original),
    .write         (write_original),
    .write_entry   (write_entry_original),
    .free          (free)
  );

  pix_taken_path_mutant mutant (
    .clk           (clk),
    .unit_rst_n    (unit_rst_n),
    .gather_rst_n  (gather_rst_n),
    .tile_rst_n    (tile_rst_n),
    .window        (window),
    .tap_coef      (tap_coef),
    .tap_valid     (tap_valid),
    .tap_first     (tap_first),
    .tap_last      (tap_last),
    .node_data     (node_data),
    .node_valid    (node_valid),
    .node_tag      (node_tag),
    .node_fy       (node_fy),
    .cfg_strip_x   (cfg_strip_x),
    .cfg_shift     (cfg_shift),
    .tile_pix_data (tile_pix_data),
    .pass_start    (pass_start),
    .pass_final    (pass_final),
    .strip_open    (strip_open),
    .strip_rows    (strip_rows),
    .pass_room     (pass_room_mutant),
    .pass_done     (pass_done_mutant),
    .resp_valid    (resp_valid),
    .resp_kind     (resp_kind),
    .resp_data     (resp_data),
    .resp_ready    (resp_ready_mutant),
    .write         (write_mutant),
    .write_entry   (write_entry_mutant),
    .free          (free)
  );

  // --------------------------------------------------------------------------
  // Outputs of the cut
  // --------------------------------------------------------------------------

  // write_entry is held equal through mutant_write_entry below
  always_comb begin
    assert (pass_room_original == pass_room_mutant);
    assert (pass_done_original == pass_done_mutant);
    assert (resp_ready_original == resp_ready_mutant);
    assert (write_original == write_mutant);
  end

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------

  // The proof script moves the mutant's data registers onto these wires and
  // lets the mutant read the original's registers instead, so both copies
  // share one CRC tree. A miter of two CRC trees is out of reach for the
  // SAT solver. The assertions below then require every next value of the
  // mutant's registers to equal the original's.
  logic [31:0]                        mutant_crc;
  logic [RENDER_WIDTH+2:0]            mutant_write_entry;
  logic [TILES*PIXELS*PIXEL_BITS-1:0] mutant_pix_data;

  always_comb begin
    assert (mutant_crc == original.u_gather.crc);
    assert (mutant_write_entry == original.u_gather.write_entry);
    assert (mutant_pix_data == original.gather_pix_data);
  end

  // Gather state, equal in both copies
  always_comb begin
    assert (original.u_gather.armed == mutant.u_gather.armed);
    assert (original.u_gather.emitting == mutant.u_gather.emitting);
    assert (original.u_gather.emit_final == mutant.u_gather.emit_final);
    assert (original.u_gather.beat_index == mutant.u_gather.beat_index);
    assert (original.u_gather.beat_last == mutant.u_gather.beat_last);
    assert (original.u_gather.pix_taken == mutant.u_gather.pix_taken);
    assert (original.u_gather.crc_wait == mutant.u_gather.crc_wait);
    assert (original.u_gather.crc_due == mutant.u_gather.crc_due);
    assert (original.u_gather.outstanding == mutant.u_gather.outstanding);
    assert (original.u_gather.final_started == mutant.u_gather.final_started);
    assert (original.u_gather.write_pixels == mutant.u_gather.write_pixels);
    assert (original.u_gather.reserved == mutant.u_gather.reserved);
  end

  // Reset pipeline
  always_comb begin
    assert (tile_rst_n == {TILES{unit_rst_n}});
    assert (gather_rst_n == (unit_rst_n && original.gen_tile[0].u_tile.reset_n));
  end

  // Spine registers. The original's tiles all see the same broadcast and
  // the same pix_taken, so they run in lockstep.
  always_comb begin
    assert (original.tile_tap_last == {TILES{original.tile_tap_last[0]}});
    assert (original.tile_pix_taken == {TILES{original.tile_pix_taken[0]}});
    assert (original.gather_pix_valid == {TILES{original.gather_pix_valid[0]}});
    assert (mutant.tile_tap_last == original.tile_tap_last);
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    always_comb begin
      assert (original.gen_tile[t].control == original.gen_tile[0].control);
      assert (original.gen_tile[t].u_tile.pin_taken == original.gen_tile[0].u_tile.pin_taken);
      assert (original.tile_pix_valid[t] == original.tile_pix_valid[0]);
      assert (mutant.gen_tile[t].control == original.gen_tile[t].control);
    end

    if (t >= STUCK_FIRST && t <= STUCK_LAST) begin : g_stuck
      // A stuck tile drops its results one cycle after they rise. Until the
      // original's are taken, the gather has either just taken them or is
      // not armed and sees the other tiles still holding theirs. A tile
      // in reset leaves its stale results to a gather that is in reset too.
      always_comb begin
        assert (!original.gen_tile[t].u_tile.pin_taken || mutant.gen_tile[t].u_tile.pin_taken);
        assert (mutant.gen_tile[t].u_tile.pin_taken == mutant.gen_tile[STUCK_FIRST].u_tile.pin_taken);
        assert (!mutant.tile_pix_valid[t] || original.tile_pix_valid[t]);
        assert (mutant.tile_pix_valid[t] == mutant.tile_pix_valid[STUCK_FIRST]);
        assert (!mutant.gather_pix_valid[t] || original.gather_pix_valid[t]);
        assert (mutant.gather_pix_valid[t] == mutant.gather_pix_valid[STUCK_FIRST]);
        if (original.tile_pix_valid[t] && !mutant.tile_pix_valid[t] && original.gen_tile[t].u_tile.reset_n)
          assert (original.gather_pix_valid[t] && (mutant.gather_pix_valid[t] || !original.u_gather.armed));
        if (original.gather_pix_valid[t] && !mutant.gather_pix_valid[t])
          assert (!original.u_gather.armed);
      end
    end else begin : g_same
      always_comb begin
        assert (mutant.tile_pix_taken[t] == original.tile_pix_taken[t]);
        assert (mutant.gen_tile[t].u_tile.pin_taken == original.gen_tile[t].u_tile.pin_taken);
        assert (mutant.tile_pix_valid[t] == original.tile_pix_valid[t]);
        assert (mutant.gather_pix_valid[t] == original.gather_pix_valid[t]);
      end
    end
  end

endmodule
