// ============================================================================
// slot_gate_miter.sv
// Induction miter of the slot 3 test enable mutant
// ============================================================================

module slot_gate_miter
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
  input  logic                  bank_load,
  output logic                  reached
);

  localparam int TERMS     = KERNELS * PIXELS;
  localparam int BANK_BITS = TERMS * COEF_BITS;
  localparam int DIFF_BITS = COEF_BITS + 1;
  localparam int LINE_BITS = COEF_BITS + FRAC_BITS + 1;

  // Cycles after the last node beat in which slot 3 or fraction_y is read,
  // up to the last vertical interpolation
  localparam int WINDOW = TERMS + 4;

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
  // Last node beat after the last reset
  // --------------------------------------------------------------------------

  logic                  started;
  logic [5:0]            since;
  logic [NODE_WIDTH-1:0] held_data;
  logic [FRAC_BITS-1:0]  held_fy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started <= 1'b0;
    end else if (node_valid && node_tag[0]) begin
      started   <= 1'b1;
      since     <= '0;
      held_data <= node_data;
      held_fy   <= node_fy;
    end else if (since != '1) begin
      since <= since + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Tile port timing
  // --------------------------------------------------------------------------

  // The last beat is (1, 1). No beat follows within the window, and the
  // node word and node_fy keep the last beat's values through it.
  always_comb begin
    assume (!(node_valid && node_tag[0]) || node_tag[2:1] == 2'd3);
    if (reset_n && started && since < 6'(WINDOW)) begin
      assume (!node_valid);
      assume (node_data == held_data);
      assume (node_fy == held_fy);
    end
  end

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------

  always_comb begin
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

    // Slot 3 and fraction_y hold the last beat in both copies while read
    if (started && since < 6'(WINDOW)) begin
      assert (original.g_slot[3].nodes == held_data);
      assert (mutant.g_slot[3].nodes == held_data);
      assert (original.fraction_y == held_fy);
      assert (mutant.fraction_y == held_fy);
    end

    // Node store and issue
    assert (original.g_slot[0].nodes == mutant.g_slot[0].nodes);
    assert (original.g_slot[1].nodes == mutant.g_slot[1].nodes);
    assert (original.g_slot[2].nodes == mutant.g_slot[2].nodes);
    assert (original.tile_x == mutant.tile_x);
    assert (original.issue_run == mutant.issue_run);
    assert (original.issue_pixel == mutant.issue_pixel);
    assert (original.issue_kernel == mutant.issue_kernel);
    assert (original.issue_column == mutant.issue_column);
    assert (original.issue_fx == mutant.issue_fx);

    // Data of the bottom row behind its valid
    assert (!original.select_valid || original.select_left_bottom == mutant.select_left_bottom);
    assert (!original.select_valid || original.select_diff_bottom == mutant.select_diff_bottom);
    assert (!original.line_valid || original.line_bottom == mutant.line_bottom);
    assert (!original.span_valid || original.span_diff == mutant.span_diff);
    assert (!original.area_valid || original.area_sum == mutant.area_sum);
  end

  // --------------------------------------------------------------------------
  // Registers of the mutant that always agree
  // --------------------------------------------------------------------------

  // The proof script moves these registers of the mutant onto the wires
  // below and lets the mutant read the original's registers instead, so
  // the top row's datapath and the banks are shared. The assertions then
  // require every next value of the mutant's registers to equal the
  // original's.
  wire                 mutant_select_valid;
  wire [FRAC_BITS-1:0] mutant_select_fx;
  wire [COEF_BITS-1:0] mutant_select_left_top;
  wire [DIFF_BITS-1:0] mutant_select_diff_top;
  wire                 mutant_line_valid;
  wire [LINE_BITS-1:0] mutant_line_top;
  wire                 mutant_span_valid;
  wire [LINE_BITS-1:0] mutant_span_top;
  wire                 mutant_area_valid;
  wire [BANK_BITS-1:0] mutant_fill_bank;
  wire [BANK_BITS-1:0] mutant_coefs;

  always_comb begin
    assert (mutant_select_valid == original.select_valid);
    assert (mutant_select_fx == original.select_fx);
    assert (mutant_select_left_top == original.select_left_top);
    assert (mutant_select_diff_top == original.select_diff_top);
    assert (mutant_line_valid == original.line_valid);
    assert (mutant_line_top == original.line_top);
    assert (mutant_span_valid == original.span_valid);
    assert (mutant_span_top == original.span_top);
    assert (mutant_area_valid == original.area_valid);
    assert (mutant_fill_bank == original.fill_bank);
    assert (mutant_coefs == coefs_original);
  end

  // --------------------------------------------------------------------------
  // Reach
  // --------------------------------------------------------------------------

  // The proof script finds a trace to this state to show that the
  // assumptions leave a whole evaluation open: its last vertical step.
  assign reached = started && since == 6'(WINDOW - 1) && original.area_valid;

endmodule
