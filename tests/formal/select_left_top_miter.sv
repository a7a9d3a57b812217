// ============================================================================
// select_left_top_miter.sv
// Induction miter of the select_left_top reset mutant
// ============================================================================

module select_left_top_miter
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

  localparam int BANK_BITS = KERNELS * PIXELS * COEF_BITS;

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

  // No input is constrained. Every register agrees except the stage data
  // behind a clear valid.
  always_comb begin
    assert (coefs_original == coefs_mutant);
    assert (original.fill_bank == mutant.fill_bank);

    // Node store and issue
    assert (original.g_slot[0].nodes == mutant.g_slot[0].nodes);
    assert (original.g_slot[1].nodes == mutant.g_slot[1].nodes);
    assert (original.g_slot[2].nodes == mutant.g_slot[2].nodes);
    assert (original.g_slot[3].nodes == mutant.g_slot[3].nodes);
    assert (original.fraction_y == mutant.fraction_y);
    assert (original.tile_x == mutant.tile_x);
    assert (original.issue_run == mutant.issue_run);
    assert (original.issue_pixel == mutant.issue_pixel);
    assert (original.issue_kernel == mutant.issue_kernel);
    assert (original.issue_column == mutant.issue_column);
    assert (original.issue_fx == mutant.issue_fx);

    // Pipeline stages
    assert (original.select_valid == mutant.select_valid);
    assert (original.select_fx == mutant.select_fx);
    assert (original.select_left_bottom == mutant.select_left_bottom);
    assert (original.select_diff_top == mutant.select_diff_top);
    assert (original.select_diff_bottom == mutant.select_diff_bottom);
    assert (!original.select_valid || original.select_left_top == mutant.select_left_top);
    assert (original.line_valid == mutant.line_valid);
    assert (original.line_bottom == mutant.line_bottom);
    assert (!original.line_valid || original.line_top == mutant.line_top);
    assert (original.span_valid == mutant.span_valid);
    assert (!original.span_valid || original.span_top == mutant.span_top);
    assert (!original.span_valid || original.span_diff == mutant.span_diff);
    assert (original.area_valid == mutant.area_valid);
    assert (!original.area_valid || original.area_sum == mutant.area_sum);
  end

endmodule
