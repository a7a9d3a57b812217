// ============================================================================
// rdr_weight.sv
// Shared weighting multiplier, output rounding and results
// ============================================================================

module rdr_weight
  import rdr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,

  input  logic                                 start,
  input  logic [KERNELS*PIXELS*ACC_BITS-1:0]   sums,
  input  logic [KERNELS*PIXELS*COEF_BITS-1:0]  coefs,
  input  logic [SHIFT_BITS-1:0]                shift,
  input  logic                                 taken,

  output logic [PIXEL_BITS*PIXELS-1:0]         pix_data,
  output logic                                 pix_valid
);

  localparam int TERMS        = KERNELS * PIXELS;
  localparam int INDEX_BITS   = $clog2(TERMS);
  localparam int HALF_BITS    = COEF_BITS / 2;
  localparam int PARTIAL_BITS = ACC_BITS + HALF_BITS;
  localparam int PRODUCT_BITS = ACC_BITS + COEF_BITS;
  localparam int TOTAL_BITS   = PRODUCT_BITS + 2;
  localparam int PIXEL_MAX    = (1 << PIXEL_BITS) - 1;

  // --------------------------------------------------------------------------
  // Issue, one term a cycle in pixel-major order
  // --------------------------------------------------------------------------

  logic                   issue_run;
  logic [INDEX_BITS-1:0]  issue_index;
  logic                   issue_end;

  assign issue_end = (issue_index == INDEX_BITS'(TERMS - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_run   <= 1'b0;
      issue_index <= '0;
    end else if (start) begin
      issue_run   <= 1'b1;
      issue_index <= '0;
    end else if (issue_run) begin
      issue_index <= issue_index + 1'b1;
      if (issue_end) begin
        issue_run <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operand select
  // --------------------------------------------------------------------------

  logic                         operand_valid;
  logic                         operand_first;
  logic                         operand_last;
  logic                         operand_final;
  logic signed [ACC_BITS-1:0]   operand_sum;
  logic [COEF_BITS-1:0]         operand_coef;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
      operand_final <= 1'b0;
      operand_sum   <= '0;
      operand_coef  <= '0;
    end else begin
      operand_valid <= issue_run;
      operand_first <= (issue_index[1:0] == 2'd0);
      operand_last  <= (issue_index[1:0] == 2'(KERNELS - 1));
      operand_final <= issue_end;
      operand_sum   <= sums[issue_index*ACC_BITS +: ACC_BITS];
      operand_coef  <= coefs[issue_index*COEF_BITS +: COEF_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier stage 1: partial products of the coefficient halves
  // --------------------------------------------------------------------------

  logic signed [HALF_BITS:0]     coef_low;
  logic signed [HALF_BITS-1:0]   coef_high;

  assign coef_low  = $signed({1'b0, operand_coef[HALF_BITS-1:0]});
  assign coef_high = $signed(operand_coef[COEF_BITS-1:HALF_BITS]);

  logic                           partial_valid;
  logic                           partial_first;
  logic                           partial_last;
  logic                           partial_final;
  logic signed [PARTIAL_BITS-1:0] partial_low;
  logic signed [PARTIAL_BITS-1:0] partial_high;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last  <= 1'b0;
      partial_final <= 1'b0;
      partial_low   <= '0;
      partial_high  <= '0;
    end else begin
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      partial_last  <= operand_last;
      partial_final <= operand_final;
      partial_low   <= operand_sum * coef_low;
      partial_high  <= operand_sum * coef_high;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier stage 2: product
  // --------------------------------------------------------------------------

  logic                           product_valid;
  logic                           product_first;
  logic                           product_last;
  logic                           product_final;
  logic signed [PRODUCT_BITS-1:0] product;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      product_final <= 1'b0;
      product       <= '0;
    end else begin
      product_valid <= partial_valid;
      product_first <= partial_first;
      product_last  <= partial_last;
      product_final <= partial_final;
      product       <= (PRODUCT_BITS'(partial_high) <<< HALF_BITS) + PRODUCT_BITS'(partial_low);
    end
  end

  // --------------------------------------------------------------------------
  // Kernel sum
  // --------------------------------------------------------------------------

  logic                         total_valid;
  logic                         total_final;
  logic signed [TOTAL_BITS-1:0] total;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total_valid <= 1'b0;
      total_final <= 1'b0;
      total       <= '0;
    end else begin
      total_valid <= product_valid & product_last;
      total_final <= product_valid & product_final;
      if (product_valid) begin
        if (product_first) begin
          total <= TOTAL_BITS'(product);
        end else begin
          total <= total + TOTAL_BITS'(product);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and round, stage 1
  // --------------------------------------------------------------------------

  // The bit below the quotient is shifted out alongside it, which gives the
  // half bit for every shift, including 0 where it is always clear.
  logic [TOTAL_BITS:0]    shifted;
  logic [TOTAL_BITS-1:0]  sticky_mask;

  assign shifted = {total, 1'b0} >> shift;

  always_comb begin
    for (int i = 0; i < TOTAL_BITS; i++) begin
      sticky_mask[i] = (i + 1 < int'(shift));
    end
  end

  logic                     quotient_valid;
  logic                     quotient_final;
  logic                     quotient_negative;
  logic                     quotient_over;
  logic [PIXEL_BITS-1:0]    quotient;
  logic                     quotient_half;
  logic                     quotient_sticky;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quotient_valid    <= 1'b0;
      quotient_final    <= 1'b0;
      quotient_negative <= 1'b0;
      quotient_over     <= 1'b0;
      quotient          <= '0;
      quotient_half     <= 1'b0;
      quotient_sticky   <= 1'b0;
    end else begin
      quotient_valid    <= total_valid;
      quotient_final    <= total_final;
      quotient_negative <= total[TOTAL_BITS-1];
      quotient_over     <= |shifted[TOTAL_BITS:PIXEL_BITS+1];
      quotient          <= shifted[PIXEL_BITS:1];
      quotient_half     <= shifted[0];
      quotient_sticky   <= |(total & sticky_mask);
    end
  end

  // --------------------------------------------------------------------------
  // Shift and round, stage 2: ties to even and saturation
  // --------------------------------------------------------------------------

  logic                   round_up;
  logic [PIXEL_BITS:0]    incremented;
  logic [PIXEL_BITS-1:0]  result;

  assign round_up    = quotient_half & (quotient_sticky | quotient[0]);
  assign incremented = {1'b0, quotient} + (PIXEL_BITS+1)'(round_up);

  always_comb begin
    if (quotient_negative) begin
      result = '0;
    end else if (quotient_over | incremented[PIXEL_BITS]) begin
      result = PIXEL_BITS'(PIXEL_MAX);
    end else begin
      result = incremented[PIXEL_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  // Results shift in from the top, so pixel 0 ends at the low end.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pix_data  <= '0;
      pix_valid <= 1'b0;
    end else begin
      if (quotient_valid) begin
        pix_data <= {result, pix_data[PIXEL_BITS*PIXELS-1:PIXEL_BITS]};
      end
      if (quotient_valid & quotient_final) begin
        pix_valid <= 1'b1;
      end else if (taken) begin
        pix_valid <= 1'b0;
      end
    end
  end

endmodule
