// ============================================================================
// rdr_regs.sv
// Configuration, status and error registers
// ============================================================================

module rdr_regs
  import rdr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Access from the parser
  input  logic              access,
  input  logic              write,
  input  logic [7:0]        address,
  input  logic [31:0]       value,
  output logic [31:0]       read_data,
  output logic              bad_address,
  output logic              bad_range,

  // Configuration
  output logic [X_BITS-1:0] strip_x,
  output logic [OFFSET_BITS-1:0] row_offset,
  output logic [SHIFT_BITS-1:0] shift,
  output logic              kernel_set,
  output logic [9:0]        strip_y0,
  output logic [10:0]       strip_rows,
  output logic              strip_open_pulse,

  // Status and error counts
  input  logic [10:0]       rows_received,
  input  logic [10:0]       passes_finished,
  input  logic              strip_open,
  input  logic              error_pulse,
  input  logic              discard_pulse
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_STRIP_X     = 8'h01;
  localparam logic [7:0] ADDR_ROW_OFFSET  = 8'h02;
  localparam logic [7:0] ADDR_SHIFT       = 8'h03;
  localparam logic [7:0] ADDR_KERNEL_SET  = 8'h04;
  localparam logic [7:0] ADDR_STRIP_START = 8'h05;
  localparam logic [7:0] ADDR_STATUS      = 8'h06;
  localparam logic [7:0] ADDR_ERRORS      = 8'h07;

  localparam logic [31:0] ID_VALUE   = {16'h5244, 8'd1, 8'(PIXELS)};
  localparam int          STRIP_X_MAX = 1024 - STRIP_PIXELS;
  localparam int          IMAGE_ROWS  = 1024;

  // --------------------------------------------------------------------------
  // Value checks
  // --------------------------------------------------------------------------
  logic [9:0]  value_y0;
  logic [10:0] value_rows;
  logic [11:0] value_last_row;
  logic        strip_x_legal;
  logic        row_offset_legal;
  logic        strip_start_legal;
  logic        read_only;
  logic        known;

  assign value_y0          = value[9:0];
  assign value_rows        = value[26:16];
  assign value_last_row    = {2'b00, value_y0} + {1'b0, value_rows};
  assign strip_x_legal     = value[9:0] <= 10'(STRIP_X_MAX);
  assign row_offset_legal  = value[6:0] <= 7'(MAX_OFFSET);
  assign strip_start_legal = (value_rows != '0) && (value_last_row <= 12'(IMAGE_ROWS));

  assign known     = address <= ADDR_ERRORS;
  assign read_only = (address == ADDR_ID) || (address == ADDR_STATUS) || (address == ADDR_ERRORS);

  always_comb begin
    bad_address = !known || (write && read_only);
    bad_range   = 1'b0;
    if (write && address == ADDR_STRIP_X) begin
      bad_range = !strip_x_legal;
    end
    if (write && address == ADDR_ROW_OFFSET) begin
      bad_range = !row_offset_legal;
    end
    if (write && address == ADDR_STRIP_START) begin
      bad_range = !strip_start_legal;
    end
  end

  // --------------------------------------------------------------------------
  // Writable registers
  // --------------------------------------------------------------------------
  logic commit;

  assign commit = access && write && !bad_address && !bad_range;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_x          <= '0;
      row_offset       <= '0;
      shift            <= '0;
      kernel_set       <= 1'b0;
      strip_y0         <= '0;
      strip_rows       <= '0;
      strip_open_pulse <= 1'b0;
    end else begin
      strip_open_pulse <= commit && (address == ADDR_STRIP_START);
      if (commit && address == ADDR_STRIP_X) begin
        strip_x <= value[X_BITS-1:0];
      end
      if (commit && address == ADDR_ROW_OFFSET) begin
        row_offset <= value[OFFSET_BITS-1:0];
      end
      if (commit && address == ADDR_SHIFT) begin
        shift <= value[SHIFT_BITS-1:0];
      end
      if (commit && address == ADDR_KERNEL_SET) begin
        kernel_set <= value[0];
      end
      if (commit && address == ADDR_STRIP_START) begin
        strip_y0   <= value_y0;
        strip_rows <= value_rows;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error counters
  // --------------------------------------------------------------------------
  logic [15:0] error_count;
  logic [15:0] discard_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count   <= '0;
      discard_count <= '0;
    end else begin
      if (error_pulse && error_count != 16'hffff) begin
        error_count <= error_count + 16'd1;
      end
      if (discard_pulse && discard_count != 16'hffff) begin
        discard_count <= discard_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------
  always_comb begin
    case (address)
      ADDR_ID:          read_data = ID_VALUE;
      ADDR_STRIP_X:     read_data = {22'b0, strip_x};
      ADDR_ROW_OFFSET:  read_data = 32'(row_offset);
      ADDR_SHIFT:       read_data = {26'b0, shift};
      ADDR_KERNEL_SET:  read_data = {31'b0, kernel_set};
      ADDR_STRIP_START: read_data = {5'b0, strip_rows, 6'b0, strip_y0};
      ADDR_STATUS:      read_data = {strip_open, 4'b0, passes_finished, 5'b0, rows_received};
      ADDR_ERRORS:      read_data = {discard_count, error_count};
      default:          read_data = '0;
    endcase
  end

endmodule
