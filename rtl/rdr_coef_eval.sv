// ============================================================================
// rdr_coef_eval.sv
// Node store and bilinear coefficient evaluator
// ============================================================================

module rdr_coef_eval
  import rdr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  input  logic [NODE_WIDTH-1:0]                node_data,
  input  logic                                 node_valid,
  input  logic [2:0]                           node_tag,
  input  logic [FRAC_BITS-1:0]                 node_fy,

  input  logic [X_BITS-1:0]                    strip_x,
  input  logic [3:0]                           tile_index,

  input  logic                                 bank_load,
  output logic [KERNELS*PIXELS*COEF_BITS-1:0]  coefs
);

  localparam int PIXEL_INDEX_BITS = $clog2(PIXELS);
  localparam int DIFF_BITS        = COEF_BITS + 1;
  localparam int LINE_BITS        = COEF_BITS + FRAC_BITS + 1;
  localparam int SPAN_BITS        = LINE_BITS + 1;
  localparam int AREA_BITS        = COEF_BITS + 2 * FRAC_BITS;
  localparam int BANK_BITS        = KERNELS * PIXELS * COEF_BITS;

  // --------------------------------------------------------------------------
  // Node store
  // --------------------------------------------------------------------------

  // One gated slot per beat, addressed by {rho, pi} of the tag, so the store
  // needs no write multiplexers. The vertical fraction is taken with the
  // last beat.
  logic [FRAC_BITS-1:0] fraction_y;

  for (genvar s = 0; s < NODE_BEATS; s++) begin : g_slot

    logic                  slot_enable;
    logic                  slot_clk;
    logic [NODE_WIDTH-1:0] nodes;

    assign slot_enable = (node_valid & (node_tag[2:1] == 2'(s))) | ~reset_n;

    rdr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!reset_n) begin
        nodes <= '0;
      end else begin
        nodes <= node_data;
      end
    end

    if (s == NODE_BEATS - 1) begin : g_fraction
      always_ff @(posedge slot_clk) begin
        if (!reset_n) begin
          fraction_y <= '0;
        end else begin
          fraction_y <= node_fy;
        end
      end
    end

  end

  // Grid rows gy and gy + 1, four node columns each
  logic [2*NODE_WIDTH-1:0] row_top;
  logic [2*NODE_WIDTH-1:0] row_bottom;

  assign row_top    = {g_slot[1].nodes, g_slot[0].nodes};
  assign row_bottom = {g_slot[3].nodes, g_slot[2].nodes};

  // --------------------------------------------------------------------------
  // Strip position
  // --------------------------------------------------------------------------

  logic [X_BITS-1:0] tile_x;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_x <= '0;
    end else begin
      tile_x <= strip_x + X_BITS'(PIXELS) * X_BITS'(tile_index);
    end
  end

  // --------------------------------------------------------------------------
  // Issue, one coefficient a cycle in pixel-major order
  // --------------------------------------------------------------------------

  logic                         issue_run;
  logic [PIXEL_INDEX_BITS-1:0]  issue_pixel;
  logic [1:0]                   issue_kernel;
  logic [1:0]                   issue_column;
  logic [FRAC_BITS-1:0]         issue_fx;
  logic                         issue_start;
  logic                         issue_pixel_end;

  assign issue_start     = node_valid & node_tag[0];
  assign issue_pixel_end = (issue_kernel == 2'(KERNELS - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_run    <= 1'b0;
      issue_pixel  <= '0;
      issue_kernel <= '0;
      issue_column <= '0;
      issue_fx     <= '0;
    end else if (issue_start) begin
      issue_run    <= 1'b1;
      issue_pixel  <= '0;
      issue_kernel <= '0;
      issue_column <= 2'(tile_x[X_BITS-1:FRAC_BITS] - strip_x[X_BITS-1:FRAC_BITS]);
      issue_fx     <= tile_x[FRAC_BITS-1:0];
    end else if (issue_run) begin
      issue_kernel <= issue_kernel + 2'd1;
      if (issue_pixel_end) begin
        issue_pixel <= issue_pixel + 1'b1;
        issue_fx    <= issue_fx + 1'b1;
        if (issue_fx == '1) begin
          issue_column <= issue_column + 2'd1;
        end
        if (issue_pixel == PIXEL_INDEX_BITS'(PIXELS - 1)) begin
          issue_run <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: node select and horizontal differences
  // --------------------------------------------------------------------------

  logic [3:0] left_index;
  logic [3:0] right_index;

  assign left_index  = {issue_column, issue_kernel};
  assign right_index = {issue_column + 2'd1, issue_kernel};

  logic signed [COEF_BITS-1:0] left_top;
  logic signed [COEF_BITS-1:0] right_top;
  logic signed [COEF_BITS-1:0] left_bottom;
  logic signed [COEF_BITS-1:0] right_bottom;

  assign left_top     = row_top[left_index*COEF_BITS +: COEF_BITS];
  assign right_top    = row_top[right_index*COEF_BITS +: COEF_BITS];
  assign left_bottom  = row_bottom[left_index*COEF_BITS +: COEF_BITS];
  assign right_bottom = row_bottom[right_index*COEF_BITS +: COEF_BITS];

  logic                         select_valid;
  logic [FRAC_BITS-1:0]         select_fx;
  logic signed [COEF_BITS-1:0]  select_left_top;
  logic signed [COEF_BITS-1:0]  select_left_bottom;
  logic signed [DIFF_BITS-1:0]  select_diff_top;
  logic signed [DIFF_BITS-1:0]  select_diff_bottom;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid       <= 1'b0;
      select_fx          <= '0;
      select_left_top    <= '0;
      select_left_bottom <= '0;
      select_diff_top    <= '0;
      select_diff_bottom <= '0;
    end else begin
      select_valid       <= issue_run;
      select_fx          <= issue_fx;
      select_left_top    <= left_top;
      select_left_bottom <= left_bottom;
      select_diff_top    <= DIFF_BITS'(right_top) - DIFF_BITS'(left_top);
      select_diff_bottom <= DIFF_BITS'(right_bottom) - DIFF_BITS'(left_bottom);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: horizontal interpolation, exact
  // --------------------------------------------------------------------------

  logic signed [FRAC_BITS:0] weight_x;

  assign weight_x = $signed({1'b0, select_fx});

  logic                         line_valid;
  logic signed [LINE_BITS-1:0]  line_top;
  logic signed [LINE_BITS-1:0]  line_bottom;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_valid  <= 1'b0;
      line_top    <= '0;
      line_bottom <= '0;
    end else begin
      line_valid  <= select_valid;
      line_top    <= (LINE_BITS'(select_left_top) <<< FRAC_BITS) + weight_x * select_diff_top;
      line_bottom <= (LINE_BITS'(select_left_bottom) <<< FRAC_BITS) + weight_x * select_diff_bottom;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: vertical difference
  // --------------------------------------------------------------------------

  logic                         span_valid;
  logic signed [LINE_BITS-1:0]  span_top;
  logic signed [SPAN_BITS-1:0]  span_diff;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      span_valid <= 1'b0;
      span_top   <= '0;
      span_diff  <= '0;
    end else begin
      span_valid <= line_valid;
      span_top   <= line_top;
      span_diff  <= SPAN_BITS'(line_bottom) - SPAN_BITS'(line_top);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: vertical interpolation, exact
  // --------------------------------------------------------------------------

  logic signed [FRAC_BITS:0] weight_y;

  assign weight_y = $signed({1'b0, fraction_y});

  logic                         area_valid;
  logic signed [AREA_BITS-1:0]  area_sum;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      area_valid <= 1'b0;
      area_sum   <= '0;
    end else begin
      area_valid <= span_valid;
      area_sum   <= (AREA_BITS'(span_top) <<< FRAC_BITS) + AREA_BITS'(weight_y * span_diff);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: round to nearest, ties away from zero
  // --------------------------------------------------------------------------

  // A negative sum takes a bias of one less than half, which turns the
  // floor of the arithmetic shift into rounding away from zero on a tie.
  logic signed [AREA_BITS-1:0] rounded;
  logic signed [COEF_BITS-1:0] coefficient;

  assign rounded     = area_sum + (area_sum[AREA_BITS-1] ? AREA_BITS'(2047) : AREA_BITS'(2048));
  assign coefficient = rounded[AREA_BITS-1 -: COEF_BITS];

  // --------------------------------------------------------------------------
  // Coefficient banks
  // --------------------------------------------------------------------------

  // The fill bank is a shift chain in evaluation order, so coefficient j
  // sits at entry j after the last write. The weighting bank copies it when
  // the holding bank loads, so the next row can be filled at once.
  logic fill_clk;
  logic bank_clk;

  rdr_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (area_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  rdr_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  logic [BANK_BITS-1:0] fill_bank;

  always_ff @(posedge fill_clk) begin
    if (!reset_n) begin
      fill_bank <= '0;
    end else begin
      fill_bank <= {coefficient, fill_bank[BANK_BITS-1:COEF_BITS]};
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!reset_n) begin
      coefs <= '0;
    end else begin
      coefs <= fill_bank;
    end
  end

endmodule
