// ============================================================================
// issue_column_miter.sv
// Induction miter of the evaluator's node column mutants
// ============================================================================

module issue_column_miter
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

  localparam int BANK_BITS = KERNELS * PIXELS * COEF_BITS;
  localparam int DIFF_BITS = COEF_BITS + 1;
  localparam int LINE_BITS = COEF_BITS + FRAC_BITS + 1;
  localparam int SPAN_BITS = LINE_BITS + 1;
  localparam int AREA_BITS = COEF_BITS + 2 * FRAC_BITS;

  // Largest x - 64 gx0 that the column count reaches, one step past the
  // strip's last pixel
  localparam int LAST_POSITION = 63 + STRIP_PIXELS;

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
  // Origin in the previous cycle
  // --------------------------------------------------------------------------

  logic              last_reset_n;
  logic [X_BITS-1:0] last_strip_x;
  logic [3:0]        last_tile_index;

  always_ff @(posedge clk) begin
    last_reset_n    <= reset_n;
    last_strip_x    <= strip_x;
    last_tile_index <= tile_index;
  end

  // --------------------------------------------------------------------------
  // Tile port timing
  // --------------------------------------------------------------------------

  // The configuration is static from two cycles before tap 0, and the last
  // node beat comes four cycles after it, so the registered tile origin
  // agrees with the strip origin when the column count is loaded.
  always_comb begin
    assume (!(reset_n && node_valid && node_tag[0])
            || (last_reset_n && strip_x == last_strip_x && tile_index == last_tile_index));
  end

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------

  logic [9:0] position;
  logic [9:0] steps_left;

  assign position   = {2'b00, original.issue_column, original.issue_fx};
  assign steps_left = original.issue_run ? 10'(PIXELS) - 10'(original.issue_pixel) : 10'd0;

  always_comb begin
    // Column count of the unmutated copy
    if (last_reset_n)
      assert (original.tile_x == last_strip_x + X_BITS'(PIXELS) * X_BITS'(last_tile_index));
    if (original.issue_run)
      assert (original.issue_pixel <= PIXELS - 1);
    assert (position + steps_left <= 10'(LAST_POSITION));
    assert (!original.issue_column[1]);

    // Node store and issue
    assert (original.g_slot[0].nodes == mutant.g_slot[0].nodes);
    assert (original.g_slot[1].nodes == mutant.g_slot[1].nodes);
    assert (original.g_slot[2].nodes == mutant.g_slot[2].nodes);
    assert (original.g_slot[3].nodes == mutant.g_slot[3].nodes);
    assert (original.tile_x == mutant.tile_x);
    assert (original.issue_run == mutant.issue_run);
    assert (original.issue_pixel == mutant.issue_pixel);
    assert (original.issue_kernel == mutant.issue_kernel);
    assert (original.issue_column == mutant.issue_column);
    assert (original.issue_fx == mutant.issue_fx);
  end

  // --------------------------------------------------------------------------
  // Pipeline registers of the mutant
  // --------------------------------------------------------------------------

  // The proof script moves the mutant's fraction_y and its registers from
  // the first stage on onto these wires and lets the mutant read the
  // original's registers instead, so both copies share one datapath.
  // Minisat took about 850 s for one mutant with two datapaths. The
  // assertions below then require every next value of the mutant's
  // registers to equal the original's.
  wire [FRAC_BITS-1:0] mutant_fraction_y;
  wire                 mutant_select_valid;
  wire [FRAC_BITS-1:0] mutant_select_fx;
  wire [COEF_BITS-1:0] mutant_select_left_top;
  wire [COEF_BITS-1:0] mutant_select_left_bottom;
  wire [DIFF_BITS-1:0] mutant_select_diff_top;
  wire [DIFF_BITS-1:0] mutant_select_diff_bottom;
  wire                 mutant_line_valid;
  wire [LINE_BITS-1:0] mutant_line_top;
  wire [LINE_BITS-1:0] mutant_line_bottom;
  wire                 mutant_span_valid;
  wire [LINE_BITS-1:0] mutant_span_top;
  wire [SPAN_BITS-1:0] mutant_span_diff;
  wire                 mutant_area_valid;
  wire [AREA_BITS-1:0] mutant_area_sum;
  wire [BANK_BITS-1:0] mutant_fill_bank;
  wire [BANK_BITS-1:0] mutant_coefs;

  always_comb begin
    assert (mutant_fraction_y == original.fraction_y);
    assert (mutant_select_valid == original.select_valid);
    assert (mutant_select_fx == original.select_fx);
    assert (mutant_select_left_top == original.select_left_top);
    assert (mutant_select_left_bottom == original.select_left_bottom);
    assert (mutant_select_diff_top == original.select_diff_top);
    assert (mutant_select_diff_bottom == original.select_diff_bottom);
    assert (mutant_line_valid == original.line_valid);
    assert (mutant_line_top == original.line_top);
    assert (mutant_line_bottom == original.line_bottom);
    assert (mutant_span_valid == original.span_valid);
    assert (mutant_span_top == original.span_top);
    assert (mutant_span_diff == original.span_diff);
    assert (mutant_area_valid == original.area_valid);
    assert (mutant_area_sum == original.area_sum);
    assert (mutant_fill_bank == original.fill_bank);
    assert (mutant_coefs == coefs_original);
  end

  // --------------------------------------------------------------------------
  // Reach
  // --------------------------------------------------------------------------

  // The proof script finds a trace to this state to show that the
  // assumptions leave the widest evaluation open: column 1 reads column 2.
  assign reached = original.issue_run && original.issue_column == 2'd1;

endmodule
