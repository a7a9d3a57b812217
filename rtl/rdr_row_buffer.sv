// ============================================================================
// rdr_row_buffer.sv
// Row staging register and circular 64-row buffer
// ============================================================================

module rdr_row_buffer
  import rdr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Staging from the parser
  input  logic                           beat_valid,
  input  logic [2:0]                     beat_index,
  input  logic [MASK_WIDTH-1:0]          beat_data,
  output logic                           staging_full,

  // Strip control
  input  logic                           strip_reset,
  input  logic                           release_row,
  output logic                           row_written,
  output logic                           buffer_full_next,

  // Reads
  input  logic                           row_read,
  input  logic [5:0]                     row_address,
  output logic [ROW_PIXELS*MASK_BITS-1:0] row_data
);

  localparam int ROW_BITS   = ROW_PIXELS * MASK_BITS;
  localparam int ROW_BEATS  = ROW_BITS / MASK_WIDTH;
  localparam int MACRO_BITS = 256;

  // --------------------------------------------------------------------------
  // Staging register
  // --------------------------------------------------------------------------
  // The staged row has no reset, because staging_full guards every use.
  logic [ROW_BITS-1:0] staging;
  logic                write_now;

  for (genvar beat = 0; beat < ROW_BEATS; beat++) begin : g_staging
    always_ff @(posedge clk) begin
      if (beat_valid && beat_index == 3'(beat)) begin
        staging[beat*MASK_WIDTH +: MASK_WIDTH] <= beat_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  logic [5:0] write_pointer;
  logic [6:0] held;
  logic [6:0] held_next;

  assign write_now        = staging_full && !row_read && (held != 7'(ROW_DEPTH));
  assign row_written      = write_now;
  assign held_next        = held + 7'(write_now) - 7'(release_row);
  assign buffer_full_next = !strip_reset && (held_next == 7'(ROW_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_full  <= 1'b0;
      write_pointer <= '0;
      held          <= '0;
    end else if (strip_reset) begin
      staging_full  <= 1'b0;
      write_pointer <= '0;
      held          <= '0;
    end else begin
      if (beat_valid && beat_index == 3'(ROW_BEATS - 1)) begin
        staging_full <= 1'b1;
      end else if (write_now) begin
        staging_full <= 1'b0;
      end
      if (write_now) begin
        write_pointer <= write_pointer + 6'd1;
      end
      held <= held_next;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic       macro_enable;
  logic [5:0] macro_address;

  assign macro_enable  = row_read || write_now;
  assign macro_address = row_read ? row_address : write_pointer;

  rdr_sram_64x256 u_sram_0 (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_now),
    .address    (macro_address),
    .write_data (staging[0*MACRO_BITS +: MACRO_BITS]),
    .read_data  (row_data[0*MACRO_BITS +: MACRO_BITS])
  );

  rdr_sram_64x256 u_sram_1 (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_now),
    .address    (macro_address),
    .write_data (staging[1*MACRO_BITS +: MACRO_BITS]),
    .read_data  (row_data[1*MACRO_BITS +: MACRO_BITS])
  );

  rdr_sram_64x256 u_sram_2 (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_now),
    .address    (macro_address),
    .write_data (staging[2*MACRO_BITS +: MACRO_BITS]),
    .read_data  (row_data[2*MACRO_BITS +: MACRO_BITS])
  );

endmodule
