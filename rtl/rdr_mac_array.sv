// ============================================================================
// rdr_mac_array.sv
// Tap multiply-accumulates and the holding bank
// ============================================================================

module rdr_mac_array
  import rdr_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  input  logic [MASK_BITS*PIXELS-1:0]         pixels,
  input  logic [KERNELS*TAP_BITS-1:0]         taps,
  input  logic                                tap_valid,
  input  logic                                tap_first,
  input  logic                                tap_last,

  output logic                                sums_load,
  output logic [KERNELS*PIXELS*ACC_BITS-1:0]  sums
);

  localparam int PRODUCT_BITS = MASK_BITS + TAP_BITS;
  localparam int LOW_BITS     = ACC_BITS / 2;
  localparam int HIGH_BITS    = ACC_BITS - LOW_BITS;

  // --------------------------------------------------------------------------
  // Pass controls
  // --------------------------------------------------------------------------

  logic product_valid;
  logic product_first;
  logic product_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      sums_load     <= 1'b0;
    end else begin
      product_valid <= tap_valid;
      product_first <= tap_first;
      product_last  <= tap_last;
      sums_load     <= product_last;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // Every gate is held open during reset so that the registers behind it
  // take their reset value.
  logic product_clk;
  logic accumulate_clk;
  logic hold_clk;

  rdr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (tap_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  rdr_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (product_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  rdr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (sums_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // --------------------------------------------------------------------------
  // Multiply-accumulate cells
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < PIXELS; p++) begin : g_pixel
    for (genvar k = 0; k < KERNELS; k++) begin : g_kernel

      logic        [MASK_BITS-1:0]    pixel;
      logic signed [TAP_BITS-1:0]     tap;
      logic signed [PRODUCT_BITS-1:0] product;
      logic [LOW_BITS-1:0]            product_low;
      logic [HIGH_BITS-1:0]           product_high;
      logic [LOW_BITS-1:0]            low;
      logic                           carry;
      logic [HIGH_BITS-1:0]           high;
      logic [ACC_BITS-1:0]            held;

      assign pixel = pixels[p*MASK_BITS +: MASK_BITS];
      assign tap   = taps[k*TAP_BITS +: TAP_BITS];

      // Product
      always_ff @(posedge product_clk) begin
        if (!reset_n) begin
          product <= '0;
        end else begin
          product <= $signed({1'b0, pixel}) * tap;
        end
      end

      assign product_low  = product[LOW_BITS-1:0];
      assign product_high = HIGH_BITS'($signed(product[PRODUCT_BITS-1:LOW_BITS]));

      // Accumulate in two halves. The carry out of the low half is registered
      // and added into the high half one tap later, which keeps the one-cycle
      // loop to a half-width adder. The last carry is added at the holding
      // bank.
      always_ff @(posedge accumulate_clk) begin
        if (!reset_n) begin
          low   <= '0;
          carry <= 1'b0;
          high  <= '0;
        end else if (product_first) begin
          low   <= product_low;
          carry <= 1'b0;
          high  <= product_high;
        end else begin
          {carry, low} <= {1'b0, low} + {1'b0, product_low};
          high         <= high + product_high + HIGH_BITS'(carry);
        end
      end

      // Holding bank
      always_ff @(posedge hold_clk) begin
        if (!reset_n) begin
          held <= '0;
        end else begin
          held <= {high + HIGH_BITS'(carry), low};
        end
      end

      assign sums[(p*KERNELS+k)*ACC_BITS +: ACC_BITS] = held;

    end
  end

endmodule
