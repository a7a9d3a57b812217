// ============================================================================
// rdr_tb_pkg.sv
// Testbench arithmetic and packet-level scoreboard model
// ============================================================================

package rdr_tb_pkg;

  import rdr_pkg::*;

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [3:0] OP_ROW       = 4'd1;
  localparam logic [3:0] OP_KERNEL    = 4'd2;
  localparam logic [3:0] OP_GRID      = 4'd3;
  localparam logic [3:0] OP_REG_WRITE = 4'd4;
  localparam logic [3:0] OP_REG_READ  = 4'd5;

  localparam logic [7:0] ERR_BAD_OPCODE     = 8'd1;
  localparam logic [7:0] ERR_TRUNCATED      = 8'd2;
  localparam logic [7:0] ERR_BAD_RANGE      = 8'd3;
  localparam logic [7:0] ERR_BAD_ADDRESS    = 8'd4;
  localparam logic [7:0] ERR_ROW_UNEXPECTED = 8'd5;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_STRIP_X     = 8'h01;
  localparam logic [7:0] REG_ROW_OFFSET  = 8'h02;
  localparam logic [7:0] REG_SHIFT       = 8'h03;
  localparam logic [7:0] REG_KERNEL_SET  = 8'h04;
  localparam logic [7:0] REG_STRIP_START = 8'h05;
  localparam logic [7:0] REG_STATUS      = 8'h06;
  localparam logic [7:0] REG_ERRORS      = 8'h07;

  localparam int W              = STRIP_PIXELS;
  localparam int MAX_STRIP_X    = 1024 - W;
  localparam int MAX_ROW_OFFSET = 88 - W;
  localparam int NODE_COUNT     = GRID_NODES * GRID_NODES;
  localparam int ROW_BEATS      = 6;
  localparam int QUEUE_BEATS    = 128;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  typedef struct {
    int coef_tie_positive;
    int coef_tie_negative;
    int out_tie_down;
    int out_tie_up;
    int saturate_high;
    int saturate_low;
  } arith_events_t;

  arith_events_t events;

  function automatic logic [31:0] crc32_beat(logic [31:0] crc, logic [95:0] data);
    logic [31:0] value;
    value = ~crc;
    for (int n = 0; n < 96; n++) begin
      if (value[0] ^ data[n])
        value = (value >> 1) ^ 32'hEDB88320;
      else
        value = value >> 1;
    end
    return ~value;
  endfunction

  function automatic longint coefficient(longint n00, longint n10, longint n01, longint n11,
                                         int fx, int fy);
    longint total;
    longint magnitude;
    total = longint'((64 - fy) * (64 - fx)) * n00 + longint'((64 - fy) * fx) * n10
          + longint'(fy * (64 - fx)) * n01 + longint'(fy * fx) * n11;
    if (total[11:0] == 12'h800) begin
      if (total < 0)
        events.coef_tie_negative++;
      else
        events.coef_tie_positive++;
    end
    magnitude = ((total < 0 ? -total : total) + 2048) >>> 12;
    return total < 0 ? -magnitude : magnitude;
  endfunction

  function automatic logic [11:0] output_pixel(longint weighted, int shift);
    longint value;
    longint remainder;
    longint half;
    if (shift == 0) begin
      value = weighted;
    end else begin
      value = weighted >>> shift;
      remainder = weighted - (value <<< shift);
      half = longint'(1) <<< (shift - 1);
      if (remainder == half) begin
        if (value[0])
          events.out_tie_up++;
        else
          events.out_tie_down++;
      end
      if (remainder > half || (remainder == half && value[0]))
        value++;
    end
    if (value > 4095) begin
      events.saturate_high++;
      return 12'd4095;
    end
    if (value < 0) begin
      events.saturate_low++;
      return 12'd0;
    end
    return value[11:0];
  endfunction

  // ==========================================================================
  // Expected render beats
  // ==========================================================================

  // A response that is no barrier may leave after any whole pass whose end
  // lies between fixed beats earliest and latest.
  typedef struct {
    logic [1:0]  kind;
    logic        last;
    logic [95:0] data;
    bit          floating;
    int          earliest;
    int          latest;
  } render_beat_t;

  // ==========================================================================
  // Packet-level model
  // ==========================================================================

  class render_model;

    // Memories, kept through reset
    logic [47:0] kernel_words [2][TAPS];
    bit          kernel_known [2][TAPS];
    logic [63:0] grid_nodes   [NODE_COUNT];
    bit          grid_known   [NODE_COUNT];

    // Registers
    int strip_x;
    int row_offset;
    int shift;
    int kernel_set;
    int strip_y0;
    int strip_rows;
    bit strip_open;
    int rows_received;
    int passes_finished;
    int error_count;
    int discard_count;

    // Strip
    logic [8 * ROW_PIXELS - 1:0] rows [$];
    logic [31:0] signature;

    // Parser
    bit          packet_open;
    bit          skipping;
    logic [3:0]  packet_op;
    logic [7:0]  packet_header_bits;
    int          packet_remaining;
    int          packet_address;
    int          packet_set;
    logic [8 * ROW_PIXELS - 1:0] packet_pixels;

    // Output
    render_beat_t fixed_beats [$];
    render_beat_t floating_beats [$];
    int           fixed_count;
    int           barrier_mark;
    int           passes_rendered;
    string        fault;

    // Every expected beat in the order it was produced, for the replay run
    bit           keep_history;
    render_beat_t history [$];

    function new();
      foreach (kernel_known[s, t])
        kernel_known[s][t] = 0;
      foreach (grid_known[n])
        grid_known[n] = 0;
      fault = "";
      keep_history = 0;
      passes_rendered = 0;
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function void reset();
      strip_x         = 0;
      row_offset      = 0;
      shift           = 0;
      kernel_set      = 0;
      strip_y0        = 0;
      strip_rows      = 0;
      strip_open      = 0;
      rows_received   = 0;
      passes_finished = 0;
      error_count     = 0;
      discard_count   = 0;
      rows.delete();
      signature       = 32'h0;
      packet_open     = 0;
      skipping        = 0;
      fixed_beats.delete();
      floating_beats.delete();
      fixed_count     = 0;
      barrier_mark    = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Mask stream
    // ------------------------------------------------------------------------

    function void beat(logic [127:0] data, logic first);
      if (first) begin
        if (packet_open) begin
          packet_open = 0;
          error(ERR_TRUNCATED, packet_op, packet_header_bits, 0);
        end
        header(data);
        return;
      end

      // Beats behind a packet that was answered with an error are covered
      // by that response and are not counted.
      if (!packet_open) begin
        if (!skipping && discard_count < 16'hFFFF)
          discard_count++;
        return;
      end

      case (packet_op)
        OP_ROW:
          for (int k = 0; k < 16; k++)
            packet_pixels[8 * (16 * (ROW_BEATS - packet_remaining) + k) +: 8] = data[8 * k +: 8];
        OP_KERNEL: begin
          kernel_words[packet_set][packet_address] = data[47:0];
          kernel_known[packet_set][packet_address] = 1;
        end
        OP_GRID: begin
          grid_nodes[packet_address] = data[63:0];
          grid_known[packet_address] = 1;
        end
        default: ;
      endcase
      packet_address++;
      packet_remaining--;

      if (packet_remaining == 0) begin
        packet_open = 0;
        if (packet_op == OP_ROW)
          accept_row();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Header decode
    // ------------------------------------------------------------------------

    function void open_packet(logic [3:0] op, logic [7:0] header_bits, int count, int address);
      packet_open        = 1;
      packet_op          = op;
      packet_header_bits = header_bits;
      packet_remaining   = count;
      packet_address     = address;
    endfunction

    function void header(logic [127:0] data);
      logic [3:0] op;
      logic [7:0] header_bits;
      int         first_word;
      int         count;
      bit         barrier;
      op          = data[3:0];
      header_bits = data[15:8];
      skipping    = 0;

      case (op)
        OP_ROW: begin
          if (strip_open && rows_received < strip_rows + 8) begin
            open_packet(op, header_bits, ROW_BEATS, 0);
          end else begin
            error(ERR_ROW_UNEXPECTED, op, header_bits, 0);
            skipping = 1;
          end
        end

        OP_KERNEL: begin
          first_word = int'(data[15:8]);
          count      = int'(data[23:16]);
          barrier    = int'(data[4]) == kernel_set;
          if (barrier)
            barrier_mark = fixed_count;
          if (count < 1 || first_word + count > TAPS) begin
            error(ERR_BAD_RANGE, op, header_bits, barrier);
            skipping = 1;
          end else begin
            open_packet(op, header_bits, count, first_word);
            packet_set = int'(data[4]);
          end
        end

        OP_GRID: begin
          first_word   = int'(data[24:8]);
          count        = int'(data[40:32]);
          barrier_mark = fixed_count;
          if (count < 1 || first_word + count > NODE_COUNT) begin
            error(ERR_BAD_RANGE, op, header_bits, 1);
            skipping = 1;
          end else begin
            open_packet(op, header_bits, count, first_word);
          end
        end

        OP_REG_WRITE: begin
          barrier_mark = fixed_count;
          register_write(data[15:8], data[63:32]);
        end

        OP_REG_READ: begin
          barrier_mark = fixed_count;
          register_read(data[15:8]);
        end

        default: begin
          error(ERR_BAD_OPCODE, op, header_bits, 0);
          skipping = 1;
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------

    function void push_fixed(logic [1:0] kind, logic last, logic [95:0] data);
      render_beat_t item;
      item.kind     = kind;
      item.last     = last;
      item.data     = data;
      item.floating = 0;
      item.earliest = 0;
      item.latest   = 0;
      fixed_beats.push_back(item);
      if (keep_history)
        history.push_back(item);
      fixed_count++;
      if (kind == KIND_READ || kind == KIND_ERROR)
        barrier_mark = fixed_count;
    endfunction

    function void error(logic [7:0] code, logic [3:0] op, logic [7:0] header_bits, bit barrier);
      render_beat_t item;
      logic [95:0]  data;
      if (error_count < 16'hFFFF)
        error_count++;
      data = '0;
      data[7:0]   = code;
      data[11:8]  = op;
      data[23:16] = header_bits;
      if (barrier) begin
        push_fixed(KIND_ERROR, 1'b1, data);
      end else begin
        item.kind     = KIND_ERROR;
        item.last     = 1'b1;
        item.data     = data;
        item.floating = 1;
        item.earliest = barrier_mark;
        item.latest   = fixed_count;
        floating_beats.push_back(item);
        if (keep_history)
          history.push_back(item);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function bit register_value(logic [7:0] address, output logic [31:0] value);
      value = '0;
      case (address)
        REG_ID:          value = {16'h5244, 8'd1, 8'(PIXELS)};
        REG_STRIP_X:     value = 32'(strip_x);
        REG_ROW_OFFSET:  value = 32'(row_offset);
        REG_SHIFT:       value = 32'(shift);
        REG_KERNEL_SET:  value = 32'(kernel_set);
        REG_STRIP_START: value = {5'd0, 11'(strip_rows), 6'd0, 10'(strip_y0)};
        REG_STATUS:      value = {strip_open, 4'd0, 11'(passes_finished), 5'd0, 11'(rows_received)};
        REG_ERRORS:      value = {16'(discard_count), 16'(error_count)};
        default:         return 0;
      endcase
      return 1;
    endfunction

    function void register_read(logic [7:0] address);
      logic [31:0] value;
      if (register_value(address, value))
        push_fixed(KIND_READ, 1'b1, {56'd0, address, value});
      else
        error(ERR_BAD_ADDRESS, OP_REG_READ, address, 1);
    endfunction

    function void register_write(logic [7:0] address, logic [31:0] value);
      case (address)
        REG_STRIP_X:
          if (int'(value[9:0]) > MAX_STRIP_X)
            error(ERR_BAD_RANGE, OP_REG_WRITE, address, 1);
          else
            strip_x = int'(value[9:0]);
        REG_ROW_OFFSET:
          if (int'(value[6:0]) > MAX_ROW_OFFSET)
            error(ERR_BAD_RANGE, OP_REG_WRITE, address, 1);
          else
            row_offset = int'(value[6:0]);
        REG_SHIFT:
          shift = int'(value[5:0]);
        REG_KERNEL_SET:
          kernel_set = int'(value[0]);
        REG_STRIP_START:
          if (value[26:16] == 0 || int'(value[9:0]) + int'(value[26:16]) > 1024) begin
            error(ERR_BAD_RANGE, OP_REG_WRITE, address, 1);
          end else begin
            strip_y0        = int'(value[9:0]);
            strip_rows      = int'(value[26:16]);
            strip_open      = 1;
            rows_received   = 0;
            passes_finished = 0;
            rows.delete();
            signature       = 32'h0;
          end
        default:
          error(ERR_BAD_ADDRESS, OP_REG_WRITE, address, 1);
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Rendering
    // ------------------------------------------------------------------------

    function void accept_row();
      rows.push_back(packet_pixels);
      rows_received++;
      while (strip_open && passes_finished < strip_rows && rows.size() >= passes_finished + KERNEL_SIZE)
        render_pass(passes_finished);
    endfunction

    function logic [11:0] pixel(int r, int c);
      int     x;
      int     y;
      int     gx;
      int     gy;
      int     fx;
      int     fy;
      int     node;
      longint accumulator;
      longint weighted;
      longint nodes [4];
      logic [47:0] word;
      x  = strip_x + c;
      y  = strip_y0 + r;
      gx = x / 64;
      fx = x % 64;
      gy = y / 64;
      fy = y % 64;
      weighted = 0;

      for (int k = 0; k < KERNELS; k++) begin
        accumulator = 0;
        for (int i = 0; i < KERNEL_SIZE; i++) begin
          for (int j = 0; j < KERNEL_SIZE; j++) begin
            if (!kernel_known[kernel_set][KERNEL_SIZE * i + j])
              fault = "pass reads a kernel word that was never written";
            word = kernel_words[kernel_set][KERNEL_SIZE * i + j];
            accumulator += longint'($signed(word[12 * k +: 12])) * longint'(rows[r + i][8 * (row_offset + c + j) +: 8]);
          end
        end

        for (int n = 0; n < 4; n++) begin
          node = GRID_NODES * (gy + n / 2) + gx + n % 2;
          if (!grid_known[node])
            fault = "pass reads a grid node that was never written";
          nodes[n] = longint'($signed(grid_nodes[node][16 * k +: 16]));
        end
        weighted += coefficient(nodes[0], nodes[1], nodes[2], nodes[3], fx, fy) * accumulator;
      end
      return output_pixel(weighted, shift);
    endfunction

    function void render_pass(int r);
      logic [95:0] data;
      for (int b = 0; b < BEATS_PER_PASS; b++) begin
        for (int q = 0; q < 8; q++)
          data[12 * q +: 12] = pixel(r, 8 * b + q);
        signature = crc32_beat(signature, data);
        push_fixed(KIND_PIXELS, b == BEATS_PER_PASS - 1, data);
      end
      passes_finished++;
      passes_rendered++;
      if (passes_finished == strip_rows) begin
        push_fixed(KIND_CRC, 1'b1, {53'd0, 11'(strip_rows), signature});
        strip_open = 0;
      end
    endfunction

  endclass

endpackage
