// ============================================================================
// issue_run_miter.sv
// Induction miter of the issue_run reset mutant
// ============================================================================

module issue_run_miter
  import rdr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [NODE_WIDTH-1:0] node_data,
  input  logic                  node_valid,
  input  logic [2:0]            node_tag,
  input  logic [FRAC_BITS-1:0]  node_fy,
  input  logic [X_BITS-1:0]     strip_x,
  input  logic [3:0]            tile_index,
  input  logic                  bank_load
);

  localparam int TERMS     = KERNELS * PIXELS;
  localparam int BANK_BITS = TERMS * COEF_BITS;

  logic [BANK_BITS-1:0] coefs_original;
  logic [BANK_BITS-1:0] coefs_mutant;

  rdr_coef_eval original (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .node_data  (node_data),
    .node_valid (node_valid),
    .node_tag   (node_tag),
    .node_fy    (node_fy),
    .strip_x    (strip_x),
    .tile_index (tile_index),
    .bank_load  (bank_load),
    .coefs      (coefs_original)
  );

  rdr_coef_eval_mutant mutant (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .node_data  (node_data),
    .node_valid (node_valid),
    .node_tag   (node_tag),
    .node_fy    (node_fy),
    .strip_x    (strip_x),
    .tile_index (tile_index),
    .bank_load  (bank_load),
    .coefs      (coefs_mutant)
  );

  // --------------------------------------------------------------------------
  // Cycles since the last node sequence after the last reset
  // --------------------------------------------------------------------------

  logic       started;
  logic [5:0] since;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started <= 1'b0;
    end else if (node_valid && node_tag[0]) begin
      started <= 1'b1;
      since   <= '0;
    end else if (since != '1) begin
      since <= since + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Tile port timing
  // --------------------------------------------------------------------------

  // The holding bank loads after tap 80, more than 70 cycles after the last
  // node beat, and node sequences are 82 cycles apart. The bounds below are
  // looser: a full run of TERMS coefficients and the 63 cycles of the count.
  always_comb begin
    assume (!bank_load || (reset_n && started && since >= 6'(TERMS + 5)));
    assume (!(reset_n && node_valid && node_tag[0] && started && since != '1));
  end

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------

  always_comb begin
    assert (coefs_original == coefs_mutant);
    assert (original.g_slot[0].nodes == mutant.g_slot[0].nodes);
    assert (original.g_slot[1].nodes == mutant.g_slot[1].nodes);
    assert (original.g_slot[2].nodes == mutant.g_slot[2].nodes);
    assert (original.g_slot[3].nodes == mutant.g_slot[3].nodes);
    assert (original.fraction_y == mutant.fraction_y);
    assert (original.tile_x == mutant.tile_x);

    // Unmutated schedule, idle from a reset to the next node sequence
    if (!started) begin
      assert (!original.issue_run);
      assert (!original.select_valid);
      assert (!original.line_valid);
      assert (!original.span_valid);
      assert (!original.area_valid);
    end else begin
      assert ((since < 6'(TERMS)) == original.issue_run);
      if (since < 6'(TERMS))
        assert ({original.issue_pixel, original.issue_kernel} == since);
      assert ((since >= 6'd1 && since <= 6'(TERMS)) == original.select_valid);
      assert ((since >= 6'd2 && since <= 6'(TERMS + 1)) == original.line_valid);
      assert ((since >= 6'd3 && since <= 6'(TERMS + 2)) == original.span_valid);
      assert ((since >= 6'd4 && since <= 6'(TERMS + 3)) == original.area_valid);
    end

    // Agreement from the node sequence on, one stage a cycle
    if (started) begin
      assert (original.issue_run == mutant.issue_run);
      assert (original.issue_pixel == mutant.issue_pixel);
      assert (original.issue_kernel == mutant.issue_kernel);
      assert (original.issue_column == mutant.issue_column);
      assert (original.issue_fx == mutant.issue_fx);
    end
    if (started && since >= 6'd1) begin
      assert (original.select_valid == mutant.select_valid);
      assert (original.select_fx == mutant.select_fx);
      assert (original.select_left_top == mutant.select_left_top);
      assert (original.select_left_bottom == mutant.select_left_bottom);
      assert (original.select_diff_top == mutant.select_diff_top);
      assert (original.select_diff_bottom == mutant.select_diff_bottom);
    end
    if (started && since >= 6'd2) begin
      assert (original.line_valid == mutant.line_valid);
      assert (original.line_top == mutant.line_top);
      assert (original.line_bottom == mutant.line_bottom);
    end
    if (started && since >= 6'd3) begin
      assert (original.span_valid == mutant.span_valid);
      assert (original.span_top == mutant.span_top);
      assert (original.span_diff == mutant.span_diff);
    end
    if (started && since >= 6'd4) begin
      assert (original.area_valid == mutant.area_valid);
      assert (original.area_sum == mutant.area_sum);
    end

    // Fill bank entries written since the node sequence, newest at the top
    for (int entry = 1; entry <= TERMS; entry++) begin
      if (started && since >= 6'(4 + entry))
        assert (original.fill_bank[BANK_BITS - COEF_BITS * entry +: COEF_BITS]
                == mutant.fill_bank[BANK_BITS - COEF_BITS * entry +: COEF_BITS]);
    end
  end

endmodule
