// ============================================================================
// rdr_parser.sv
// Mask stream packet parser and barrier hold
// ============================================================================

module rdr_parser
  import rdr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,

  // Mask stream
  input  logic [MASK_WIDTH-1:0]       msk_data,
  input  logic                        msk_first,
  input  logic                        msk_valid,
  output logic                        msk_ready,

  // Row buffer
  output logic                        row_beat_valid,
  output logic [2:0]                  row_beat_index,
  output logic [MASK_WIDTH-1:0]       row_beat_data,
  input  logic                        staging_full,
  input  logic                        buffer_full_next,

  // Kernel store
  output logic                        kernel_load_valid,
  output logic [7:0]                  kernel_load_address,
  output logic [KERNELS*TAP_BITS-1:0] kernel_load_data,
  input  logic                        kernel_load_ready,
  input  logic                        kernel_set,

  // Grid store
  output logic                        grid_load_valid,
  output logic                        grid_load_odd,
  output logic [7:0]                  grid_load_address,
  output logic [63:0]                 grid_load_data,
  input  logic                        grid_load_ready,

  // Registers
  output logic                        reg_access,
  output logic                        reg_write,
  output logic [7:0]                  reg_address,
  output logic [31:0]                 reg_value,
  input  logic [31:0]                 reg_read_data,
  input  logic                        reg_bad_address,
  input  logic                        reg_bad_range,
  output logic                        error_pulse,
  output logic                        discard_pulse,

  // Strip state
  input  logic                        strip_open,
  input  logic [10:0]                 strip_rows,
  input  logic                        strip_open_pulse,
  input  logic                        sequencer_idle,
  output logic [10:0]                 rows_received,

  // Responses to the gather
  output logic                        resp_valid,
  output logic [1:0]                  resp_kind,
  output logic [RENDER_WIDTH-1:0]     resp_data,
  input  logic                        resp_ready
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------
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

  localparam int ROW_BEATS  = ROW_PIXELS * MASK_BITS / MASK_WIDTH;
  localparam int GRID_LIMIT = GRID_NODES * GRID_NODES;

  typedef enum logic [2:0] {
    EXPECT_HEADER,
    ROW_DATA,
    KERNEL_DATA,
    GRID_DATA,
    DISCARD
  } parse_state_t;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  // These load every cycle with nothing on D, so they can sit beside the
  // west-edge pins. A beat was transferred when the captured valid met the
  // ready driven in that same cycle, which msk_ready_last keeps.
  logic [MASK_WIDTH-1:0] msk_data_pin;
  logic                  msk_first_pin;
  logic                  msk_valid_pin;
  logic                  msk_ready_last;
  logic                  push;

  always_ff @(posedge clk) begin
    msk_data_pin  <= msk_data;
    msk_first_pin <= msk_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msk_valid_pin  <= 1'b0;
      msk_ready_last <= 1'b0;
    end else begin
      msk_valid_pin  <= msk_valid;
      msk_ready_last <= msk_ready;
    end
  end

  assign push = msk_valid_pin && msk_ready_last;

  // --------------------------------------------------------------------------
  // Input queue
  // --------------------------------------------------------------------------
  // Three entries, because a beat reaches the queue one cycle after the pin
  // register and ready is decided a cycle ahead of that. Each entry carries
  // the header flags that the ready hold needs.
  localparam int QUEUE_DEPTH = 3;

  logic [MASK_WIDTH-1:0]  entry_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_first;
  logic [QUEUE_DEPTH-1:0] entry_barrier;
  logic [QUEUE_DEPTH-1:0] entry_kernel;
  logic [QUEUE_DEPTH-1:0] entry_set;
  logic [1:0]             count;
  logic                   pop;
  logic [3:0]             incoming_opcode;
  logic                   incoming_barrier;
  logic                   incoming_kernel;

  // Incoming header
  assign incoming_opcode  = msk_data_pin[3:0];
  assign incoming_kernel  = msk_first_pin && (incoming_opcode == OP_KERNEL);
  assign incoming_barrier = msk_first_pin && (incoming_opcode == OP_GRID
                                              || incoming_opcode == OP_REG_WRITE
                                              || incoming_opcode == OP_REG_READ);

  logic [1:0]             count_kept;
  logic [1:0]             count_next;
  logic [QUEUE_DEPTH-1:0] first_next;
  logic [QUEUE_DEPTH-1:0] barrier_next;
  logic [QUEUE_DEPTH-1:0] kernel_next;
  logic [QUEUE_DEPTH-1:0] set_next;

  // Ready only admits a beat with room for it, so a pushed beat always
  // lands in the first entry left after this cycle's pop.
  assign count_kept = count - 2'(pop);

  always_comb begin
    count_next   = count_kept;
    first_next   = entry_first;
    barrier_next = entry_barrier;
    kernel_next  = entry_kernel;
    set_next     = entry_set;
    if (pop) begin
      first_next   = entry_first >> 1;
      barrier_next = entry_barrier >> 1;
      kernel_next  = entry_kernel >> 1;
      set_next     = entry_set >> 1;
    end
    if (push) begin
      first_next[count_kept]   = msk_first_pin;
      barrier_next[count_kept] = incoming_barrier;
      kernel_next[count_kept]  = incoming_kernel;
      set_next[count_kept]     = msk_data_pin[4];
      count_next               = count_kept + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      entry_first   <= '0;
      entry_barrier <= '0;
      entry_kernel  <= '0;
      entry_set     <= '0;
    end else begin
      count         <= count_next;
      entry_first   <= first_next;
      entry_barrier <= barrier_next;
      entry_kernel  <= kernel_next;
      entry_set     <= set_next;
    end
  end

  // Entry data is qualified by count
  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH - 1; k++) begin
      if (pop) begin
        entry_data[k] <= entry_data[k + 1];
      end
    end
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (push && count_kept == 2'(k)) begin
        entry_data[k] <= msk_data_pin;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // Ready rises one cycle after the unit reset ends, when the tiles, which
  // register the reset once more, have left reset too.
  logic                   awake;
  logic                   set_changing;
  logic [QUEUE_DEPTH-1:0] entry_holds;
  logic                   hold_next;
  logic [2:0]             committed;
  logic                   memory_wait;

  // A register write may change kernel_set at this edge, so every queued
  // KERNEL header holds ready for that one cycle.
  assign set_changing = reg_access && reg_write;

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      entry_holds[k] = (count_next > 2'(k))
                       && (barrier_next[k] || (kernel_next[k] && (set_changing || set_next[k] == kernel_set)));
    end
  end

  assign hold_next = |entry_holds;

  // Entries after this edge plus the beat that the present ready can still
  // admit into the pin register
  assign committed = 3'(count_next) + 3'(msk_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= 1'b1;
    end
  end

  // Ready falls at the first edge at which rst_n is sampled low, from the
  // port's rst_n itself, so that the last transfer is at that edge, before
  // the unit reset (one register later) reaches the logic behind the port.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      msk_ready <= 1'b0;
    end else begin
      msk_ready <= awake && (committed < 3'(QUEUE_DEPTH)) && !hold_next && !buffer_full_next
                   && !memory_wait;
    end
  end

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------
  logic                  settling;
  logic                  head_valid;
  logic [MASK_WIDTH-1:0] head_data;
  logic                  head_first;
  logic [3:0]            opcode;
  logic                  header_barrier;
  logic [7:0]            kernel_first;
  logic [7:0]            kernel_count;
  logic                  kernel_legal;
  logic [16:0]           grid_first;
  logic [8:0]            grid_count;
  logic                  grid_legal;
  logic [4:0]            grid_first_row;
  logic [4:0]            grid_first_column;
  logic                  row_legal;

  assign head_valid = (count != 2'd0) && !settling;
  assign head_data  = entry_data[0];
  assign head_first = entry_first[0];
  assign opcode     = head_data[3:0];

  assign kernel_first = head_data[15:8];
  assign kernel_count = head_data[23:16];
  assign kernel_legal = (kernel_count != '0) && ({1'b0, kernel_first} + {1'b0, kernel_count} <= 9'(TAPS));

  assign grid_first = head_data[24:8];
  assign grid_count = head_data[40:32];
  assign grid_legal = (grid_count != '0) && ({1'b0, grid_first} + {9'b0, grid_count} <= 18'(GRID_LIMIT));

  // Node number to grid row and column. Multiplying by 241 / 4096 divides
  // exactly by 17 for every legal first node (0 to 288).
  assign grid_first_row    = 5'((grid_first[8:0] * 17'd241) >> 12);
  assign grid_first_column = 5'(grid_first[8:0] - {4'b0, grid_first_row} * 9'd17);

  assign row_legal = strip_open && ({1'b0, rows_received} < {1'b0, strip_rows} + 12'(KERNEL_SIZE - 1));

  always_comb begin
    case (opcode)
      OP_KERNEL:    header_barrier = (head_data[4] == kernel_set);
      OP_GRID:      header_barrier = 1'b1;
      OP_REG_WRITE: header_barrier = 1'b1;
      OP_REG_READ:  header_barrier = 1'b1;
      default:      header_barrier = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  parse_state_t state;
  parse_state_t state_next;
  logic [8:0]   beats_left;
  logic [2:0]   row_beat;
  logic [7:0]   kernel_address;
  logic [4:0]   grid_column;
  logic [4:0]   grid_row;
  logic [3:0]   open_opcode;
  logic [7:0]   open_bits;
  logic         header_go;
  logic         response_free;
  logic         barrier_clear;
  logic         take_header;
  logic         error_now;
  logic [7:0]   error_code;
  logic [3:0]   error_opcode;
  logic [7:0]   error_bits;
  logic         read_now;

  assign response_free = !resp_valid;
  assign barrier_clear = sequencer_idle && !staging_full;
  assign header_go     = response_free && (!header_barrier || barrier_clear);

  always_comb begin
    state_next        = state;
    pop               = 1'b0;
    take_header       = 1'b0;
    discard_pulse     = 1'b0;
    error_now         = 1'b0;
    error_code        = '0;
    error_opcode      = opcode;
    error_bits        = head_data[15:8];
    read_now          = 1'b0;
    reg_access        = 1'b0;
    row_beat_valid    = 1'b0;
    kernel_load_valid = 1'b0;
    grid_load_valid   = 1'b0;

    case (state)
      EXPECT_HEADER: begin
        if (head_valid && !head_first) begin
          pop           = 1'b1;
          discard_pulse = 1'b1;
        end else if (head_valid && header_go) begin
          pop         = 1'b1;
          take_header = 1'b1;
          case (opcode)
            OP_ROW: begin
              if (row_legal) begin
                state_next = ROW_DATA;
              end else begin
                error_now  = 1'b1;
                error_code = ERR_ROW_UNEXPECTED;
                state_next = DISCARD;
              end
            end
            OP_KERNEL: begin
              if (kernel_legal) begin
                state_next = KERNEL_DATA;
              end else begin
                error_now  = 1'b1;
                error_code = ERR_BAD_RANGE;
                state_next = DISCARD;
              end
            end
            OP_GRID: begin
              if (grid_legal) begin
                state_next = GRID_DATA;
              end else begin
                error_now  = 1'b1;
                error_code = ERR_BAD_RANGE;
                state_next = DISCARD;
              end
            end
            OP_REG_WRITE: begin
              reg_access = 1'b1;
              if (reg_bad_address) begin
                error_now  = 1'b1;
                error_code = ERR_BAD_ADDRESS;
              end else if (reg_bad_range) begin
                error_now  = 1'b1;
                error_code = ERR_BAD_RANGE;
              end
            end
            OP_REG_READ: begin
              reg_access = 1'b1;
              if (reg_bad_address) begin
                error_now  = 1'b1;
                error_code = ERR_BAD_ADDRESS;
              end else begin
                read_now   = 1'b1;
              end
            end
            default: begin
              error_now  = 1'b1;
              error_code = ERR_BAD_OPCODE;
              state_next = DISCARD;
            end
          endcase
        end
      end

      ROW_DATA,
      KERNEL_DATA,
      GRID_DATA: begin
        if (head_valid && head_first) begin
          // A header ends the open packet. It is decoded in the next cycle,
          // because it may need a response of its own.
          if (response_free) begin
            error_now    = 1'b1;
            error_code   = ERR_TRUNCATED;
            error_opcode = open_opcode;
            error_bits   = open_bits;
            state_next   = EXPECT_HEADER;
          end
        end else if (head_valid) begin
          if (state == ROW_DATA && !staging_full) begin
            pop            = 1'b1;
            row_beat_valid = 1'b1;
            if (row_beat == 3'(ROW_BEATS - 1)) begin
              state_next = EXPECT_HEADER;
            end
          end
          if (state == KERNEL_DATA && kernel_load_ready) begin
            pop               = 1'b1;
            kernel_load_valid = 1'b1;
            if (beats_left == 9'd1) begin
              state_next = EXPECT_HEADER;
            end
          end
          if (state == GRID_DATA && grid_load_ready) begin
            pop             = 1'b1;
            grid_load_valid = 1'b1;
            if (beats_left == 9'd1) begin
              state_next = EXPECT_HEADER;
            end
          end
        end
      end

      DISCARD: begin
        if (head_valid && head_first) begin
          state_next = EXPECT_HEADER;
        end else if (head_valid) begin
          pop = 1'b1;
        end
      end

      default: begin
        state_next = EXPECT_HEADER;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Memory word hold
  // --------------------------------------------------------------------------
  // A memory store takes a word only while its pending register is free,
  // and while passes run the kernel store writes one word a pass. Ready is
  // held while a KERNEL or GRID header is queued, while a data word of such
  // a packet waits at the head (the settling cycle after a barrier header
  // included), and in a cycle that hands a word over with a data beat
  // queued behind it. A memory data beat therefore waits in the queue only
  // while ready is 0, and once ready is 1 again every word transferred
  // three edges before has reached its store, whose pending word is
  // written through a reset (interface section 3.3).
  logic                   memory_data;
  logic                   memory_handover;
  logic [QUEUE_DEPTH-1:0] memory_header;

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      memory_header[k] = (count > 2'(k)) && entry_first[k]
                         && (entry_data[k][3:0] == OP_KERNEL || entry_data[k][3:0] == OP_GRID);
    end
  end

  assign memory_data     = (count != 2'd0) && !entry_first[0]
                           && (state == KERNEL_DATA || state == GRID_DATA);
  assign memory_handover = kernel_load_valid || grid_load_valid;
  assign memory_wait     = (memory_data && !memory_handover)
                           || (memory_handover && count_kept != 2'd0 && !entry_first[1])
                           || (|memory_header);

  // --------------------------------------------------------------------------
  // Loads
  // --------------------------------------------------------------------------
  assign row_beat_index = row_beat;
  assign row_beat_data  = head_data;

  assign kernel_load_address = kernel_address;
  assign kernel_load_data    = head_data[KERNELS*TAP_BITS-1:0];

  assign grid_load_odd     = grid_column[0];
  assign grid_load_address = {grid_row, 3'b000} + {3'b000, grid_column[4:1]} + (grid_column[0] ? 8'd0 : {3'b000, grid_row});
  assign grid_load_data    = head_data[63:0];

  assign reg_write   = (opcode == OP_REG_WRITE);
  assign reg_address = head_data[15:8];
  assign reg_value   = head_data[63:32];

  assign error_pulse = error_now;

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------
  // The beat behind a barrier can already wait in the queue, but the
  // barrier's effect reaches strip_open and rows_received only a cycle after
  // it is taken. Decoding pauses for that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settling <= 1'b0;
    end else begin
      settling <= take_header && header_barrier;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= EXPECT_HEADER;
      beats_left     <= '0;
      row_beat       <= '0;
      kernel_address <= '0;
      grid_column    <= '0;
      grid_row       <= '0;
      open_opcode    <= '0;
      open_bits      <= '0;
      rows_received  <= '0;
    end else begin
      state <= state_next;

      if (take_header) begin
        open_opcode    <= opcode;
        open_bits      <= head_data[15:8];
        row_beat       <= '0;
        kernel_address <= {head_data[4], kernel_first[6:0]};
        grid_column    <= grid_first_column;
        grid_row       <= grid_first_row;
        if (opcode == OP_GRID) begin
          beats_left <= grid_count;
        end else begin
          beats_left <= {1'b0, kernel_count};
        end
      end

      if (row_beat_valid) begin
        row_beat <= row_beat + 3'd1;
      end

      if (kernel_load_valid) begin
        kernel_address <= kernel_address + 8'd1;
        beats_left     <= beats_left - 9'd1;
      end

      if (grid_load_valid) begin
        beats_left <= beats_left - 9'd1;
        if (grid_column == 5'(GRID_NODES - 1)) begin
          grid_column <= '0;
          grid_row    <= grid_row + 5'd1;
        end else begin
          grid_column <= grid_column + 5'd1;
        end
      end

      if (strip_open_pulse) begin
        rows_received <= '0;
      end else if (row_beat_valid && row_beat == 3'(ROW_BEATS - 1)) begin
        rows_received <= rows_received + 11'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_kind  <= '0;
      resp_data  <= '0;
    end else if (error_now) begin
      resp_valid <= 1'b1;
      resp_kind  <= KIND_ERROR;
      resp_data  <= {72'b0, error_bits, 4'b0, error_opcode, error_code};
    end else if (read_now) begin
      resp_valid <= 1'b1;
      resp_kind  <= KIND_READ;
      resp_data  <= {56'b0, reg_address, reg_read_data};
    end else if (resp_ready) begin
      resp_valid <= 1'b0;
    end
  end

endmodule
