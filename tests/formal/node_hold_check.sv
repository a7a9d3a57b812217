// ============================================================================
// node_hold_check.sv
// Node word hold at the grid store
// ============================================================================

module node_hold_check
  import rdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Strip and pass controls
  input  logic [3:0]  strip_column,
  input  logic [9:0]  strip_y0,
  input  logic [10:0] strip_rows,
  input  logic        kernel_set,
  input  logic        strip_open_pulse,
  input  logic        row_written,
  input  logic        pass_room,
  input  logic        pass_done,

  // Grid loads
  input  logic        load_valid,
  input  logic        load_odd,
  input  logic [7:0]  load_address,
  input  logic [63:0] load_data,

  output logic        reached
);

  // Cycles after the last node beat that the evaluator needs unchanged
  localparam int WINDOW = KERNELS * PIXELS + 4;

  // --------------------------------------------------------------------------
  // Sequencer and grid store
  // --------------------------------------------------------------------------

  logic                  load_ready;
  logic                  idle;
  logic                  grid_read;
  logic [7:0]            even_address;
  logic [7:0]            odd_address;
  logic                  issue_swap;
  logic [2:0]            issue_tag;
  logic [FRAC_BITS-1:0]  issue_fy;
  logic [NODE_WIDTH-1:0] node_data;
  logic                  node_valid;
  logic [2:0]            node_tag;
  logic [FRAC_BITS-1:0]  node_fy;

  rdr_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .strip_column      (strip_column),
    .strip_y0          (strip_y0),
    .strip_rows        (strip_rows),
    .kernel_set        (kernel_set),
    .strip_open_pulse  (strip_open_pulse),
    .row_written       (row_written),
    .row_read          (),
    .row_address       (),
    .kernel_read       (),
    .kernel_address    (),
    .tap_valid         (),
    .tap_first         (),
    .tap_last          (),
    .grid_read         (grid_read),
    .grid_even_address (even_address),
    .grid_odd_address  (odd_address),
    .node_swap         (issue_swap),
    .node_tag          (issue_tag),
    .node_fy           (issue_fy),
    .pass_room         (pass_room),
    .pass_done         (pass_done),
    .pass_start        (),
    .pass_final        (),
    .strip_open        (),
    .passes_finished   (),
    .idle              (idle)
  );

  rdr_grid_store u_grid_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_valid   (load_valid),
    .load_odd     (load_odd),
    .load_address (load_address),
    .load_data    (load_data),
    .load_ready   (load_ready),
    .read         (grid_read),
    .even_address (even_address),
    .odd_address  (odd_address),
    .issue_swap   (issue_swap),
    .issue_tag    (issue_tag),
    .issue_fy     (issue_fy),
    .node_data    (node_data),
    .node_valid   (node_valid),
    .node_tag     (node_tag),
    .node_fy      (node_fy)
  );

  // --------------------------------------------------------------------------
  // Grid barrier
  // --------------------------------------------------------------------------

  // The parser hands over a grid word only while the sequencer is idle and
  // the pending register is free.
  always_comb begin
    assume (!load_valid || (idle && load_ready));
  end

  // --------------------------------------------------------------------------
  // Last node beat after the last reset
  // --------------------------------------------------------------------------

  logic                  started;
  logic [5:0]            since;
  logic [NODE_WIDTH-1:0] held_data;
  logic [FRAC_BITS-1:0]  held_fy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (node_valid && node_tag[0]) begin
      started   <= 1'b1;
      since     <= '0;
      held_data <= node_data;
      held_fy   <= node_fy;
    end else if (since != '1) begin
      since <= since + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------

  always_comb begin
    if (node_valid && node_tag[0])
      assert (node_tag[2:1] == 2'd3);
    if (started && since < 6'(WINDOW)) begin
      assert (!node_valid);
      assert (node_data == held_data);
      assert (node_fy == held_fy);
    end
  end

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------

  logic                  running;
  logic [6:0]            cycle;
  logic [NODE_WIDTH-1:0] read_word;

  assign running   = u_sequencer.running;
  assign cycle     = u_sequencer.cycle;
  assign read_word = u_grid_store.read_swap ? {u_grid_store.even_data, u_grid_store.odd_data}
                                            : {u_grid_store.odd_data, u_grid_store.even_data};

  always_comb begin
    if (running)
      assert (cycle <= 7'(PASS_CYCLES - 1));

    // Beats in flight, cycles 2 to 5 of a pass at the sequencer
    if (grid_read)
      assert (running && cycle >= 7'd2 && cycle <= 7'd5 && issue_tag == {2'(cycle - 7'd2), cycle == 7'd5});
    if (u_grid_store.read_valid)
      assert (running && cycle >= 7'd3 && cycle <= 7'd6
              && u_grid_store.read_tag == {2'(cycle - 7'd3), cycle == 7'd6});
    if (node_valid)
      assert (running && cycle >= 7'd4 && cycle <= 7'd7 && node_tag == {2'(cycle - 7'd4), cycle == 7'd7});

    // No write while a pass runs
    if (u_grid_store.pending)
      assert (!running && !grid_read);

    // Controls and read data settled after the last beat
    if (running && cycle >= 7'd6) begin
      assert (u_grid_store.read_swap == issue_swap);
      assert (u_grid_store.read_fy == issue_fy);
    end
    if (running && cycle >= 7'd7) begin
      assert (node_fy == issue_fy);
      assert (node_data == read_word);
    end

    if (started && since < 6'(WINDOW))
      assert (running && cycle == 7'(since) + 7'd8);
  end

  // --------------------------------------------------------------------------
  // Reach
  // --------------------------------------------------------------------------

  assign reached = started && since == 6'(WINDOW - 1);

endmodule
