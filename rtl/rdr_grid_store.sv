// ============================================================================
// rdr_grid_store.sv
// Grid node store, pending load word and node register
// ============================================================================

module rdr_grid_store
  import rdr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Load from the parser
  input  logic                     load_valid,
  input  logic                     load_odd,
  input  logic [7:0]               load_address,
  input  logic [63:0]              load_data,
  output logic                     load_ready,

  // Node issue
  input  logic                     read,
  input  logic [7:0]               even_address,
  input  logic [7:0]               odd_address,
  input  logic                     issue_swap,
  input  logic [2:0]               issue_tag,
  input  logic [FRAC_BITS-1:0]     issue_fy,

  // Node register
  output logic [NODE_WIDTH-1:0]    node_data,
  output logic                     node_valid,
  output logic [2:0]               node_tag,
  output logic [FRAC_BITS-1:0]     node_fy
);

  // --------------------------------------------------------------------------
  // Pending word
  // --------------------------------------------------------------------------
  logic        pending;
  logic        pending_odd;
  logic [7:0]  pending_address;
  logic [63:0] pending_data;
  logic        write_now;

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
      pending_odd     <= load_odd;
      pending_address <= load_address;
      pending_data    <= load_data;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic        write_even;
  logic        write_odd;
  logic [63:0] even_data;
  logic [63:0] odd_data;

  assign write_even = write_now && !pending_odd;
  assign write_odd  = write_now && pending_odd;

  rdr_sram_256x64 u_sram_even (
    .clk        (clk),
    .enable     (read || write_even),
    .write      (write_even),
    .address    (write_even ? pending_address : even_address),
    .write_data (pending_data),
    .read_data  (even_data)
  );

  rdr_sram_256x64 u_sram_odd (
    .clk        (clk),
    .enable     (read || write_odd),
    .write      (write_odd),
    .address    (write_odd ? pending_address : odd_address),
    .write_data (pending_data),
    .read_data  (odd_data)
  );

  // --------------------------------------------------------------------------
  // Node register and controls
  // --------------------------------------------------------------------------
  logic                 read_valid;
  logic                 read_swap;
  logic [2:0]           read_tag;
  logic [FRAC_BITS-1:0] read_fy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_swap  <= 1'b0;
      read_tag   <= '0;
      read_fy    <= '0;
      node_valid <= 1'b0;
      node_tag   <= '0;
      node_fy    <= '0;
    end else begin
      read_valid <= read;
      read_swap  <= issue_swap;
      read_tag   <= issue_tag;
      read_fy    <= issue_fy;
      node_valid <= read_valid;
      node_tag   <= read_tag;
      node_fy    <= read_fy;
    end
  end

  // The low half carries column gx0 + 2 pi, which is the odd node when the
  // strip starts in an odd grid column. The node word has no reset, because
  // node_valid qualifies it at every tile.
  always_ff @(posedge clk) begin
    if (read_swap) begin
      node_data <= {even_data, odd_data};
    end else begin
      node_data <= {odd_data, even_data};
    end
  end

endmodule
