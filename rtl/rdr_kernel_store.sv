// ============================================================================
// rdr_kernel_store.sv
// Kernel store, pending load word and tap register
// ============================================================================

module rdr_kernel_store
  import rdr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Load from the parser
  input  logic                         load_valid,
  input  logic [7:0]                   load_address,
  input  logic [KERNELS*TAP_BITS-1:0]  load_data,
  output logic                         load_ready,

  // Tap issue
  input  logic                         read,
  input  logic [7:0]                   read_address,
  input  logic                         issue_valid,
  input  logic                         issue_first,
  input  logic                         issue_last,

  // Tap register
  output logic [KERNELS*TAP_BITS-1:0]  tap_coef,
  output logic                         tap_valid,
  output logic                         tap_first,
  output logic                         tap_last
);

  localparam int WORD_BITS = KERNELS * TAP_BITS;

  // --------------------------------------------------------------------------
  // Pending word
  // --------------------------------------------------------------------------
  logic                 pending;
  logic [7:0]           pending_address;
  logic [WORD_BITS-1:0] pending_data;
  logic                 write_now;

  // A pending word is written in the first cycle without a read, or in the
  // first cycle of a reset, whatever the read then is: the readers are in
  // reset too, and the word of a completed packet is kept through a reset
  // (interface section 7). pending clears at the edge that writes it.
  assign load_ready = !pending;
  assign write_now  = pending && (!read || !rst_n);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (load_valid) begin
      pending <= 1'b1;
    end else if (write_now) begin
      pending <= 1'b0;
    end
  end

  // Address and data are used only while pending is set
  always_ff @(posedge clk) begin
    if (load_valid) begin
      pending_address <= load_address;
      pending_data    <= load_data;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  logic [63:0] read_data;

  rdr_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (read || write_now),
    .write      (write_now),
    .address    (write_now ? pending_address : read_address),
    .write_data ({{(64 - WORD_BITS){1'b0}}, pending_data}),
    .read_data  (read_data)
  );

  // --------------------------------------------------------------------------
  // Tap register and controls
  // --------------------------------------------------------------------------
  logic read_valid;
  logic read_first;
  logic read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last  <= 1'b0;
      tap_valid  <= 1'b0;
      tap_first  <= 1'b0;
      tap_last   <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_first <= issue_first;
      read_last  <= issue_last;
      tap_valid  <= read_valid;
      tap_first  <= read_first;
      tap_last   <= read_last;
    end
  end

  // The tap word has no reset, because tap_valid qualifies it at every tile
  always_ff @(posedge clk) begin
    tap_coef <= read_data[WORD_BITS-1:0];
  end

endmodule
