// ============================================================================
// rdr_sequencer.sv
// Pass sequencer, tap and node beat issue
// ============================================================================

module rdr_sequencer
  import rdr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Strip configuration
  input  logic [3:0]        strip_column,
  input  logic [9:0]        strip_y0,
  input  logic [10:0]       strip_rows,
  input  logic              kernel_set,
  input  logic              strip_open_pulse,

  // Row buffer
  input  logic              row_written,
  output logic              row_read,
  output logic [5:0]        row_address,

  // Kernel store
  output logic              kernel_read,
  output logic [7:0]        kernel_address,
  output logic              tap_valid,
  output logic              tap_first,
  output logic              tap_last,

  // Grid store
  output logic              grid_read,
  output logic [7:0]        grid_even_address,
  output logic [7:0]        grid_odd_address,
  output logic              node_swap,
  output logic [2:0]        node_tag,
  output logic [FRAC_BITS-1:0] node_fy,

  // Gather
  input  logic              pass_room,
  input  logic              pass_done,
  output logic              pass_start,
  output logic              pass_final,

  // Status
  output logic              strip_open,
  output logic [10:0]       passes_finished,
  output logic              idle
);

  // --------------------------------------------------------------------------
  // Pass cycle map
  // --------------------------------------------------------------------------
  // Cycle 0 reads row 0 and no kernel word, cycles 1 to 81 read taps 0 to 80,
  // and rows 1 to 8 are read at cycles 9, 18 ... 72, one cycle ahead of the
  // first tap of their kernel row. The kernel macro is therefore free in
  // cycle 0 of every pass, which is where a pending kernel word lands.
  localparam int LAST_CYCLE      = PASS_CYCLES - 1;
  localparam int NODE_CYCLE      = 2;

  // --------------------------------------------------------------------------
  // Strip counters
  // --------------------------------------------------------------------------
  logic        running;
  logic [6:0]  cycle;
  logic [10:0] passes_started;
  logic [10:0] rows_written;
  logic [9:0]  pass_y;
  logic        rows_ready;
  logic        more_passes;
  logic        startable;
  logic        last_cycle;
  logic        start;

  assign rows_ready  = rows_written >= passes_started + 11'(KERNEL_SIZE);
  assign more_passes = strip_open && (passes_started < strip_rows);
  assign startable   = more_passes && rows_ready;
  assign last_cycle  = running && (cycle == 7'(LAST_CYCLE));
  assign start       = startable && pass_room && (!running || last_cycle);

  assign idle = !running && (passes_started == passes_finished) && !startable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_open      <= 1'b0;
      passes_started  <= '0;
      passes_finished <= '0;
      rows_written    <= '0;
    end else if (strip_open_pulse) begin
      strip_open      <= 1'b1;
      passes_started  <= '0;
      passes_finished <= '0;
      rows_written    <= '0;
    end else begin
      if (start) begin
        passes_started <= passes_started + 11'd1;
      end
      if (row_written) begin
        rows_written <= rows_written + 11'd1;
      end
      if (pass_done) begin
        passes_finished <= passes_finished + 11'd1;
      end
      if (pass_done && (passes_finished + 11'd1 == strip_rows)) begin
        strip_open <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass cycle counter
  // --------------------------------------------------------------------------
  logic [6:0] cycle_next;

  always_comb begin
    if (start) begin
      cycle_next = '0;
    end else begin
      cycle_next = cycle + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle   <= '0;
      pass_y  <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        pass_y  <= strip_y0 + passes_started[9:0];
      end else if (last_cycle) begin
        running <= 1'b0;
      end
      if (start || running) begin
        cycle <= cycle_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------
  logic       issue_running;
  logic [6:0] tap_next;
  logic       row_cycle;
  logic [1:0] beat_next;
  logic [3:0] node_column;
  logic [2:0] node_half;
  logic [4:0] node_row;
  logic [3:0] even_index;
  logic [3:0] odd_index;

  assign issue_running = start || (running && !last_cycle);
  assign tap_next      = cycle_next - 7'd1;
  assign beat_next     = 2'(cycle_next - 7'(NODE_CYCLE));

  always_comb begin
    row_cycle = 1'b0;
    for (int i = 1; i < KERNEL_SIZE; i++) begin
      if (running && cycle_next == 7'(KERNEL_SIZE * i)) begin
        row_cycle = 1'b1;
      end
    end
  end

  // Node addresses of beat (rho, pi), even store at 9 gy + gx / 2 and odd
  // store at 8 gy + (gx - 1) / 2
  assign node_column = strip_column;
  assign node_half   = node_column[3:1];
  assign node_row    = {1'b0, pass_y[9:6]} + {4'b0, beat_next[1]};
  assign even_index  = {1'b0, node_half} + {3'b0, node_column[0]} + {3'b0, beat_next[0]};
  assign odd_index   = {1'b0, node_half} + {3'b0, beat_next[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_read          <= 1'b0;
      row_address       <= '0;
      kernel_read       <= 1'b0;
      kernel_address    <= '0;
      tap_valid         <= 1'b0;
      tap_first         <= 1'b0;
      tap_last          <= 1'b0;
      grid_read         <= 1'b0;
      grid_even_address <= '0;
      grid_odd_address  <= '0;
      node_swap         <= 1'b0;
      node_tag          <= '0;
      node_fy           <= '0;
      pass_start        <= 1'b0;
      pass_final        <= 1'b0;
    end else begin
      pass_start <= start;
      pass_final <= start && (passes_started + 11'd1 == strip_rows);

      // Row reads
      if (start) begin
        row_read    <= 1'b1;
        row_address <= passes_started[5:0];
      end else if (row_cycle) begin
        row_read    <= 1'b1;
        row_address <= row_address + 6'd1;
      end else begin
        row_read    <= 1'b0;
      end

      // Kernel reads and tap controls
      if (issue_running && !start) begin
        kernel_read    <= 1'b1;
        kernel_address <= {kernel_set, tap_next};
        tap_valid      <= 1'b1;
        tap_first      <= (tap_next == 7'd0);
        tap_last       <= (tap_next == 7'(TAPS - 1));
      end else begin
        kernel_read    <= 1'b0;
        tap_valid      <= 1'b0;
        tap_first      <= 1'b0;
        tap_last       <= 1'b0;
      end

      // Node beats
      if (running && cycle_next >= 7'(NODE_CYCLE) && cycle_next < 7'(NODE_CYCLE + NODE_BEATS)) begin
        grid_read         <= 1'b1;
        grid_even_address <= {node_row, 3'b000} + {3'b000, node_row} + {4'b0, even_index};
        grid_odd_address  <= {node_row, 3'b000} + {4'b0, odd_index};
        node_swap         <= node_column[0];
        node_tag          <= {beat_next, beat_next == 2'd3};
        node_fy           <= pass_y[FRAC_BITS-1:0];
      end else begin
        grid_read         <= 1'b0;
        node_tag          <= '0;
      end
    end
  end

endmodule
