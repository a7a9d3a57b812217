// ============================================================================
// tulle_rdr_tb.sv
// Self-checking top-level testbench of Tulle-RDR
// ============================================================================

module tulle_rdr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rdr_pkg::*;
  import rdr_tb_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                    clk;
  logic                    rst_n;
  logic [MASK_WIDTH-1:0]   msk_data;
  logic                    msk_first;
  logic                    msk_valid;
  logic                    msk_ready;
  logic [RENDER_WIDTH-1:0] rnd_data;
  logic [1:0]              rnd_kind;
  logic                    rnd_last;
  logic                    rnd_valid;
  logic                    rnd_ready;
  logic [BUS_WIDTH-1:0]    bus_in_data;
  logic                    bus_in_valid;
  logic [BUS_WIDTH-1:0]    bus_out_data;
  logic                    bus_out_valid;
  logic                    scan_en;
  logic [SCAN_PORTS-1:0]   scan_in;
  logic [SCAN_PORTS-1:0]   scan_out;

  tulle_rdr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .msk_data      (msk_data),
    .msk_first     (msk_first),
    .msk_valid     (msk_valid),
    .msk_ready     (msk_ready),
    .rnd_data      (rnd_data),
    .rnd_kind      (rnd_kind),
    .rnd_last      (rnd_last),
    .rnd_valid     (rnd_valid),
    .rnd_ready     (rnd_ready),
    .bus_in_data   (bus_in_data),
    .bus_in_valid  (bus_in_valid),
    .bus_out_data  (bus_out_data),
    .bus_out_valid (bus_out_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int STALL_LIMIT  = 12000;
  localparam int RESET_EXIT   = 8;
  localparam int TIMED_PASSES = 64;

  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM} ready_mode_t;

  string       test_name;
  int          seed;
  real         period_ns;
  int          cycle;
  int          cycle_limit;
  ready_mode_t ready_mode;
  int          ready_percent;
  int          gap_percent;
  int          bus_valid_percent;
  render_model model;
  bit          stall_window;

  // ==========================================================================
  // Failure report
  // ==========================================================================

  bit failed;

  // $finish ends the run at the end of this time step, so the sequence
  // checks the flag before it can print a pass.
  function automatic void fail(string message);
    $display("BENCH FAIL test=%s cycle=%0d: %s", test_name, cycle, message);
    failed = 1;
    $finish;
  endfunction

  function automatic string beat_text(logic [1:0] kind, logic last, logic [95:0] data);
    return $sformatf("kind=%0d last=%0d data=%024h", kind, last, data);
  endfunction

  // ==========================================================================
  // Clock, scan and pass-through bus stimulus
  // ==========================================================================

  initial begin
    clk = 1'b0;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  assign scan_en = 1'b0;
  assign scan_in = '0;

  function automatic logic [BUS_WIDTH-1:0] random_bus();
    logic [BUS_WIDTH-1:0] value;
    for (int n = 0; n < BUS_WIDTH / 32; n++)
      value[32 * n +: 32] = $urandom;
    return value;
  endfunction

  always @(negedge clk) begin
    bus_in_data  <= random_bus();
    bus_in_valid <= int'($urandom_range(99)) < bus_valid_percent;
    case (ready_mode)
      READY_ALWAYS: rnd_ready <= 1'b1;
      READY_NEVER:  rnd_ready <= 1'b0;
      default:      rnd_ready <= int'($urandom_range(99)) < ready_percent;
    endcase
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  logic [BUS_WIDTH:0]      bus_history [2];
  int                      bus_checked;

  bit                      in_reset;
  bit                      reset_released;
  int                      release_cycle;
  int                      reset_count;
  int                      reset_cycle;
  bit                      rst_n_sampled;
  int                      pulse_offset;

  int                      mask_transfers;

  int                      fixed_seen;
  bit                      fixed_at_end;
  int                      beats_by_kind [4];
  int                      idle_cycles;
  int                      pass_start_cycles [$];
  int                      pixel_levels [3];
  bit                      hold_pending;
  logic [RENDER_WIDTH+2:0] hold_beat;

  int                      last_mask_cycle;

  typedef struct {
    int         edge_index;
    bit         mask_taken;
    bit         mask_ready;
    logic [7:0] mask_address;
    bit         render_taken;
    logic [1:0] render_kind;
    logic [7:0] render_address;
  } port_sample_t;

  bit                      port_log_on;
  port_sample_t            port_log [$];

  bit                      vector_check;
  int                      vector_expected_index;
  logic [RENDER_WIDTH+3:0] vector_render [0:4095];

  function automatic bit same_beat(render_beat_t expected, logic [1:0] kind, logic last,
                                   logic [95:0] data);
    return expected.kind == kind && expected.last == last && expected.data == data;
  endfunction

  // A response may sit between passes, never inside one or ahead of a CRC
  function automatic bit at_boundary();
    if (!fixed_at_end)
      return 0;
    if (model.fixed_beats.size() > 0 && model.fixed_beats[0].kind == KIND_CRC)
      return 0;
    return 1;
  endfunction

  function automatic void check_beat(logic [1:0] kind, logic last, logic [95:0] data);
    render_beat_t expected;
    string        wanted;

    if (model.floating_beats.size() > 0) begin
      expected = model.floating_beats[0];
      if (same_beat(expected, kind, last, data) && fixed_seen >= expected.earliest
          && fixed_seen <= expected.latest && at_boundary()) begin
        void'(model.floating_beats.pop_front());
        return;
      end
    end

    wanted = "nothing";
    if (model.fixed_beats.size() > 0)
      wanted = beat_text(model.fixed_beats[0].kind, model.fixed_beats[0].last,
                         model.fixed_beats[0].data);
    if (model.floating_beats.size() > 0)
      wanted = {wanted, " or response ", beat_text(model.floating_beats[0].kind,
                model.floating_beats[0].last, model.floating_beats[0].data)};

    if (fixed_at_end && model.fixed_beats.size() > 0 && model.fixed_beats[0].kind == KIND_CRC
        && kind != KIND_CRC)
      fail($sformatf("render beat %0d after reset: %s %s", fixed_seen, beat_text(kind, last, data),
                     "between the last PIXELS beat of a strip and its CRC beat"));
    if (model.fixed_beats.size() == 0 || !same_beat(model.fixed_beats[0], kind, last, data))
      fail($sformatf("render beat %0d after reset: got %s, expected %s",
                     fixed_seen, beat_text(kind, last, data), wanted));
    if (model.floating_beats.size() > 0 && model.floating_beats[0].latest <= fixed_seen)
      fail($sformatf("render beat %0d after reset: response %s is due ahead of %s",
                     fixed_seen, beat_text(model.floating_beats[0].kind,
                     model.floating_beats[0].last, model.floating_beats[0].data),
                     beat_text(kind, last, data)));

    if (kind == KIND_PIXELS && fixed_at_end)
      pass_start_cycles.push_back(cycle);
    if (kind == KIND_PIXELS) begin
      for (int q = 0; q < 8; q++) begin
        if (data[12 * q +: 12] == 12'd0)
          pixel_levels[0]++;
        else if (data[12 * q +: 12] == 12'd4095)
          pixel_levels[2]++;
        else
          pixel_levels[1]++;
      end
    end
    void'(model.fixed_beats.pop_front());
    fixed_seen++;
    fixed_at_end = last;
  endfunction

  function automatic void check_vector(logic [1:0] kind, logic last, logic [95:0] data);
    if (!vector_render[vector_expected_index][RENDER_WIDTH+3])
      fail($sformatf("replay: render beat %0d is beyond the Python model's list",
                     vector_expected_index));
    if (vector_render[vector_expected_index][RENDER_WIDTH+2:0] !== {last, kind, data})
      fail($sformatf("replay: render beat %0d is %s, the Python model gives %025h",
                     vector_expected_index, beat_text(kind, last, data),
                     vector_render[vector_expected_index]));
    vector_expected_index++;
  endfunction

  // One block, so that at each edge the render beat, the mask beat and a
  // reset are taken in that order.
  always @(posedge clk) begin
    if (cycle_limit > 0 && cycle > cycle_limit)
      fail("watchdog: run exceeded its cycle limit");

    // Raw port activity, for runs that report it
    if (port_log_on)
      port_log.push_back('{cycle, msk_valid && msk_ready, msk_ready, msk_data[15:8],
                           rnd_valid && rnd_ready, rnd_kind, rnd_data[39:32]});

    // Pass-through bus
    if (cycle >= 2) begin
      if ({bus_out_valid, bus_out_data} !== bus_history[1])
        fail($sformatf("bus_out differs from bus_in of two cycles earlier (valid %b, expected %b)",
                       bus_out_valid, bus_history[1][BUS_WIDTH]));
      bus_checked++;
    end
    bus_history[1] = bus_history[0];
    bus_history[0] = {bus_in_valid, bus_in_data};

    // Ports in reset: nothing transfers until the engine has left reset,
    // two cycles after rst_n is first sampled high. At power-up the first
    // two edges are not judged, as for any reset.
    if (in_reset && cycle >= 2) begin
      if (rnd_valid)
        fail($sformatf("rnd_valid is 1 in cycle %0d after rst_n was sampled low",
                       cycle - reset_cycle));
      if (msk_ready) begin
        if (!reset_released || cycle - release_cycle < 2)
          fail($sformatf("msk_ready is 1 in cycle %0d after rst_n was sampled low",
                         cycle - reset_cycle));
        in_reset = 0;
      end else if (reset_released && cycle - release_cycle > RESET_EXIT) begin
        fail($sformatf("msk_ready still 0 %0d cycles after rst_n was sampled high",
                       cycle - release_cycle));
      end
    end

    // Render stream
    if (!in_reset) begin
      if (hold_pending && !rnd_valid)
        fail("rnd_valid fell before the beat was taken");
      if (hold_pending && {rnd_last, rnd_kind, rnd_data} !== hold_beat)
        fail("render beat changed before it was taken");
      hold_pending = rnd_valid && !rnd_ready;
      hold_beat = {rnd_last, rnd_kind, rnd_data};

      if (rnd_valid && rnd_ready) begin
        if (pulse_offset >= 0 && (rnd_kind == KIND_PIXELS || rnd_kind == KIND_CRC))
          fail({$sformatf("stale %s beat left %0d cycles after rst_n returned high ",
                          rnd_kind == KIND_CRC ? "CRC" : "PIXELS", cycle - release_cycle),
                $sformatf("from a one-cycle reset %0d cycles after the last row beat; ",
                          pulse_offset),
                "a reset empties the output queue"});
        check_beat(rnd_kind, rnd_last, rnd_data);
        if (vector_check)
          check_vector(rnd_kind, rnd_last, rnd_data);
        beats_by_kind[rnd_kind]++;
        idle_cycles = 0;
      end else if (model.fixed_beats.size() + model.floating_beats.size() > 0
                   && ready_mode != READY_NEVER) begin
        idle_cycles++;
        if (idle_cycles > STALL_LIMIT)
          fail($sformatf("watchdog: %0d render beats expected, none for %0d cycles",
                         model.fixed_beats.size() + model.floating_beats.size(), STALL_LIMIT));
      end
    end

    // Stalled window
    if (stall_window && msk_ready)
      fail("stalled window: msk_ready is 1 while a register read waits behind the stalled passes");

    // Mask stream
    if (!in_reset && msk_valid && msk_ready) begin
      mask_transfers++;
      last_mask_cycle = cycle;
      model.beat(msk_data, msk_first);
      if (model.fault != "")
        fail(model.fault);
    end

    // The reset takes effect one cycle after rst_n is first sampled low, and
    // no mask beat may transfer at that edge. Render beats taken up to it
    // are checked, and the emptied queue then starts the scoreboard afresh.
    if (!rst_n_sampled) begin
      if (!in_reset) begin
        if (msk_valid && msk_ready && cycle >= 2)
          fail("mask beat transferred at the first edge after rst_n was sampled low");
        reset_count++;
        reset_cycle = cycle - 1;
      end
      in_reset       = 1;
      reset_released = 0;
      hold_pending   = 0;
      fixed_seen     = 0;
      fixed_at_end   = 1;
      idle_cycles    = 0;
      model.reset();
    end
    if (in_reset && rst_n && !reset_released) begin
      reset_released = 1;
      release_cycle  = cycle;
    end
    rst_n_sampled = rst_n;

    cycle++;
  end

  // ==========================================================================
  // Mask stream driver
  // ==========================================================================

  // Every driver task starts and ends just after a falling edge.
  task automatic send_beat(logic first, logic [127:0] data);
    int start;
    int waited;
    while (int'($urandom_range(99)) < gap_percent) begin
      msk_valid = 1'b0;
      @(negedge clk);
    end
    msk_first = first;
    msk_data  = data;
    msk_valid = 1'b1;
    start = mask_transfers;
    waited = 0;
    while (mask_transfers == start) begin
      @(negedge clk);
      waited++;
      if (waited > STALL_LIMIT)
        fail($sformatf("watchdog: mask beat waited %0d cycles for msk_ready", waited));
    end
    msk_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    msk_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  // ==========================================================================
  // Packets
  // ==========================================================================

  logic [47:0] kernel_image [2][TAPS];
  logic [63:0] grid_image [NODE_COUNT];

  task automatic send_row(logic [8 * ROW_PIXELS - 1:0] pixels, int pause_after = -1,
                          int pause_cycles = 0);
    send_beat(1'b1, 128'(OP_ROW));
    for (int b = 0; b < ROW_BEATS; b++) begin
      send_beat(1'b0, pixels[128 * b +: 128]);
      if (b == pause_after)
        idle(pause_cycles);
    end
  endtask

  task automatic send_kernel(int kernel_set, int first_word, int count, int sent = -1);
    send_beat(1'b1, {104'd0, 8'(count), 8'(first_word), 3'd0, 1'(kernel_set), OP_KERNEL});
    if (sent < 0)
      sent = count;
    for (int n = 0; n < sent; n++)
      send_beat(1'b0, {$urandom, $urandom, 16'($urandom), kernel_image[kernel_set][first_word + n]});
  endtask

  task automatic send_grid(int first_node, int count, int sent = -1);
    send_beat(1'b1, {87'd0, 9'(count), 7'd0, 17'(first_node), 4'd0, OP_GRID});
    if (sent < 0)
      sent = count;
    for (int n = 0; n < sent; n++)
      send_beat(1'b0, {$urandom, $urandom, grid_image[first_node + n]});
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    send_beat(1'b1, {64'd0, value, 16'd0, address, 4'd0, OP_REG_WRITE});
  endtask

  task automatic reg_read(logic [7:0] address);
    send_beat(1'b1, {112'd0, address, 4'd0, OP_REG_READ});
  endtask

  task automatic strip_start(int y0, int rows);
    reg_write(REG_STRIP_START, {5'd0, 11'(rows), 6'd0, 10'(y0)});
  endtask

  // ==========================================================================
  // Memory and mask contents
  // ==========================================================================

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic logic [47:0] random_word(int limit);
    logic [47:0] word;
    for (int k = 0; k < KERNELS; k++)
      word[12 * k +: 12] = 12'(random_range(-limit, limit - 1));
    return word;
  endfunction

  function automatic void random_kernels(int kernel_set);
    for (int t = 0; t < TAPS; t++)
      kernel_image[kernel_set][t] = random_word(2048);
  endfunction

  // Smooth optical kernels: a positive Gaussian, two signed gradients and noise
  function automatic void optical_kernels(int kernel_set);
    real sigma;
    real envelope;
    real di;
    real dj;
    sigma = 1.3 + 0.5 * real'($urandom_range(100)) / 100.0;
    for (int i = 0; i < KERNEL_SIZE; i++) begin
      for (int j = 0; j < KERNEL_SIZE; j++) begin
        di = real'(i - 4);
        dj = real'(j - 4);
        envelope = $exp(-(di * di + dj * dj) / (2.0 * sigma * sigma));
        kernel_image[kernel_set][KERNEL_SIZE * i + j] = {
          12'(random_range(-150, 150)),
          12'($rtoi(700.0 * di / 4.0 * envelope)),
          12'($rtoi(700.0 * dj / 4.0 * envelope)),
          12'($rtoi(2047.0 * envelope))};
      end
    end
  endfunction

  function automatic void random_grid(int base, int spread);
    for (int n = 0; n < NODE_COUNT; n++) begin
      grid_image[n][15:0] = 16'(base + random_range(-spread, spread));
      for (int k = 1; k < KERNELS; k++)
        grid_image[n][16 * k +: 16] = 16'(random_range(-spread, spread));
    end
  endfunction

  task automatic load_memories();
    send_kernel(0, 0, TAPS);
    send_kernel(1, 0, TAPS);
    send_grid(0, NODE_COUNT);
  endtask

  // Layout of axis-parallel lines in sixteenths of a pixel, dense over the
  // window of the strip so that the workload toggles like a real mask.
  localparam int FEATURES = 24;

  int feature_x0 [FEATURES];
  int feature_x1 [FEATURES];
  int feature_y0 [FEATURES];
  int feature_y1 [FEATURES];

  function automatic void random_layout(int mx0, int my0, int width, int height);
    int thickness;
    int length;
    for (int n = 0; n < FEATURES; n++) begin
      thickness = random_range(24, 200);
      length    = random_range(400, 16 * height);
      if (n % 2 == 0) begin
        feature_x0[n] = 16 * mx0 + random_range(0, 16 * width);
        feature_y0[n] = 16 * my0 + random_range(-length / 2, 16 * height);
        feature_x1[n] = feature_x0[n] + thickness;
        feature_y1[n] = feature_y0[n] + length;
      end else begin
        length        = random_range(400, 16 * width);
        feature_x0[n] = 16 * mx0 + random_range(-length / 2, 16 * width);
        feature_y0[n] = 16 * my0 + random_range(0, 16 * height);
        feature_x1[n] = feature_x0[n] + length;
        feature_y1[n] = feature_y0[n] + thickness;
      end
    end
  endfunction

  function automatic int overlap(int low, int high, int pixel);
    int left;
    int right;
    left  = low > 16 * pixel ? low : 16 * pixel;
    right = high < 16 * pixel + 16 ? high : 16 * pixel + 16;
    return right > left ? right - left : 0;
  endfunction

  function automatic logic [7:0] coverage(int mx, int my);
    int best;
    int area;
    if (mx < 0 || mx > 1023 || my < 0 || my > 1023)
      return 8'd0;
    best = 0;
    for (int n = 0; n < FEATURES; n++) begin
      area = overlap(feature_x0[n], feature_x1[n], mx) * overlap(feature_y0[n], feature_y1[n], my);
      if (area > best)
        best = area;
    end
    return best >= 255 ? 8'd255 : 8'(best);
  endfunction

  // Strip row a of the open strip, as the host rasterizes it
  function automatic logic [8 * ROW_PIXELS - 1:0] layout_row(int a);
    logic [8 * ROW_PIXELS - 1:0] pixels;
    int my;
    int mx0;
    my  = model.strip_y0 + a - 4;
    mx0 = model.strip_x - 4 - model.row_offset;
    for (int m = 0; m < ROW_PIXELS; m++)
      pixels[8 * m +: 8] = coverage(mx0 + m, my);
    return pixels;
  endfunction

  function automatic logic [8 * ROW_PIXELS - 1:0] random_row();
    logic [8 * ROW_PIXELS - 1:0] pixels;
    for (int n = 0; n < ROW_PIXELS / 4; n++)
      pixels[32 * n +: 32] = $urandom;
    return pixels;
  endfunction

  function automatic logic [8 * ROW_PIXELS - 1:0] flat_row(logic [7:0] value);
    return {ROW_PIXELS{value}};
  endfunction

  task automatic send_random_rows(int count);
    repeat (count) send_row(random_row());
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  // Waits until every expected beat has arrived, then watches for strays.
  task automatic drain(int quiet = 300);
    int waited;
    waited = 0;
    msk_valid = 1'b0;
    while (model.fixed_beats.size() + model.floating_beats.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 4 * STALL_LIMIT)
        fail($sformatf("watchdog: %0d render beats never arrived",
                       model.fixed_beats.size() + model.floating_beats.size()));
    end
    repeat (quiet) @(negedge clk);
  endtask

  task automatic apply_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic void expect_events(string label, int count);
    if (count == 0)
      fail($sformatf("stimulus never produced %s", label));
  endfunction

  // ==========================================================================
  // Run 1: sustained workload and throughput
  // ==========================================================================

  task automatic run_workload();
    int  rows;
    int  first;
    int  cycles;
    real figure;

    optical_kernels(0);
    optical_kernels(1);
    random_grid(16384, 3000);
    load_memories();

    reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
    reg_write(REG_ROW_OFFSET, random_range(0, MAX_ROW_OFFSET));
    reg_write(REG_SHIFT, 26);
    reg_write(REG_KERNEL_SET, $urandom_range(1));

    rows = TIMED_PASSES + 8;
    strip_start(random_range(0, 1024 - rows), rows);
    random_layout(model.strip_x - 4, model.strip_y0 - 4, W + 8, rows + 8);
    for (int a = 0; a < rows + 8; a++)
      send_row(layout_row(a));
    reg_read(REG_STATUS);
    drain();

    // Passes 0 and 1 fill the pipeline, pass 2 onwards is steady state
    if (pass_start_cycles.size() < TIMED_PASSES + 3)
      fail($sformatf("only %0d passes seen", pass_start_cycles.size()));
    first  = pass_start_cycles[2];
    cycles = pass_start_cycles[2 + TIMED_PASSES] - first;
    figure = real'(TIMED_PASSES * W) * 1000.0 / real'(cycles);
    $display("FIGURE pixels_per_kcycle %0.1f", figure);
    $display("workload: %0d passes in %0d cycles, %0d cycles a pass", TIMED_PASSES, cycles,
             cycles / TIMED_PASSES);
    $display("workload: pixels at 0 %0d, between %0d, at 4095 %0d", pixel_levels[0],
             pixel_levels[1], pixel_levels[2]);
    if (cycles > TIMED_PASSES * PASS_CYCLES)
      fail($sformatf("%0d passes took %0d cycles, more than %0d each", TIMED_PASSES, cycles,
                     PASS_CYCLES));
  endtask

  // ==========================================================================
  // Run 2: kernel loads and set switches during a strip
  // ==========================================================================

  task automatic run_kernels();
    int pixels_before_stall;
    bit loaded;

    random_kernels(0);
    random_kernels(1);
    random_grid(12000, 8000);
    load_memories();
    reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
    reg_write(REG_ROW_OFFSET, random_range(0, MAX_ROW_OFFSET));
    reg_write(REG_SHIFT, 26);

    // Full set into the inactive set while passes render, then switch
    strip_start(random_range(0, 900), 40);
    send_random_rows(30);
    random_kernels(1);
    send_kernel(1, 0, TAPS);
    send_random_rows(10);
    reg_write(REG_KERNEL_SET, 1);
    send_random_rows(8);
    drain();

    // Partial load into the active set, a barrier, in mid-strip
    strip_start(random_range(0, 900), 12);
    send_random_rows(12);
    random_kernels(1);
    send_kernel(1, 17, 30);
    send_random_rows(4);
    random_kernels(0);
    send_kernel(0, 0, TAPS);
    send_kernel(0, 80, 1);
    send_random_rows(4);
    reg_write(REG_KERNEL_SET, 0);
    reg_read(REG_KERNEL_SET);

    // Abandoned strip with buffered rows, then a start from an empty buffer
    strip_start(random_range(0, 900), 30);
    send_random_rows(20);
    reg_read(REG_STATUS);
    strip_start(random_range(0, 900), 5);
    reg_read(REG_STATUS);
    send_random_rows(13);
    reg_read(REG_STATUS);
    drain();

    // Inactive set loaded while passes wait for queue room. The rows allow
    // 24 passes and the queue takes 18, and a barrier would hold msk_ready
    // low until rnd_ready returns.
    ready_mode = READY_NEVER;
    pixels_before_stall = beats_by_kind[KIND_PIXELS];
    reg_write(REG_KERNEL_SET, 0);
    strip_start(random_range(0, 900), 30);
    send_random_rows(32);
    idle(2500);
    if (beats_by_kind[KIND_PIXELS] != pixels_before_stall)
      fail("render beats left while rnd_ready was low");
    random_kernels(1);
    loaded = 0;
    fork
      begin
        send_kernel(1, 0, TAPS);
        loaded = 1;
      end
      begin
        for (int waited = 0; !loaded; waited++) begin
          @(negedge clk);
          if (waited > 3 * TAPS)
            fail("kernel load to the inactive set waited for the render stream");
        end
      end
    join
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    send_random_rows(6);
    reg_write(REG_KERNEL_SET, 1);
    strip_start(random_range(0, 900), 4);
    send_random_rows(12);
    drain();
  endtask

  // ==========================================================================
  // Run 3: grid loads, rows across node rows, largest origin
  // ==========================================================================

  task automatic run_grid();
    int gx;
    int gy;
    int node;

    random_kernels(0);
    random_kernels(1);
    random_grid(12000, 12000);

    // Kernel 0 is 0 on grid row 1 and 1.0 on grid row 2 in every column
    for (int gx = 0; gx < GRID_NODES; gx++) begin
      grid_image[GRID_NODES + gx][15:0] = 16'd0;
      grid_image[2 * GRID_NODES + gx][15:0] = 16'd16384;
    end
    load_memories();
    reg_write(REG_SHIFT, 24);

    // Output rows 62 to 66 and 126 to 128
    reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
    strip_start(62, 5);
    send_random_rows(13);
    strip_start(126, 3);
    send_random_rows(11);

    // Largest origin, fx = 63 on the last pixel, last grid row and column
    reg_write(REG_STRIP_X, MAX_STRIP_X);
    reg_write(REG_ROW_OFFSET, MAX_ROW_OFFSET);
    strip_start(1020, 4);
    send_random_rows(12);
    reg_write(REG_STRIP_X, MAX_STRIP_X + 1);
    reg_read(REG_STRIP_X);
    reg_write(REG_STRIP_X, 32'hFFFF_FC00 | MAX_STRIP_X);
    reg_read(REG_STRIP_X);
    reg_write(REG_STRIP_X, 1023);
    reg_read(REG_STRIP_X);

    // Grid loads between rows of a strip, which are barriers
    reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
    reg_write(REG_ROW_OFFSET, random_range(0, MAX_ROW_OFFSET));
    strip_start(250, 16);
    send_random_rows(12);
    random_grid(-8000, 20000);
    send_grid(NODE_COUNT - 1, 1);
    send_grid(3 * GRID_NODES, 2 * GRID_NODES);
    send_random_rows(6);
    send_grid(0, NODE_COUNT);
    send_random_rows(6);
    reg_read(REG_STATUS);

    // Grid row change inside a strip, fy on every row
    random_grid(16384, 16000);
    send_grid(0, NODE_COUNT);
    reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
    strip_start(random_range(100, 200), 24);
    send_random_rows(32);

    // Loads that end on an odd grid column that the next passes read: one
    // node, a run of nodes, and a run cut short by the next header
    reg_write(REG_ROW_OFFSET, random_range(0, MAX_ROW_OFFSET));
    for (int n = 0; n < 3; n++) begin
      gx   = 2 * random_range(0, 7);
      gy   = random_range(2, 14);
      node = GRID_NODES * gy + gx + 1;
      random_grid(-6000, 20000);
      case (n)
        0:       send_grid(node, 1);
        1:       send_grid(node - GRID_NODES - 3, GRID_NODES + 4);
        default: send_grid(node - 5, 10, 6);
      endcase
      reg_write(REG_STRIP_X, 64 * gx + random_range(0, 64 - W));
      strip_start(64 * gy + random_range(0, 56), 5);
      send_random_rows(13);
    end
    drain();
  endtask

  // ==========================================================================
  // Run 4: registers and the barrier order
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] value;

    // Reset values and unknown addresses
    for (int address = 0; address < 8; address++)
      reg_read(8'(address));
    reg_read(8'h08);
    reg_read(8'h0F);
    reg_read(8'h80);
    reg_read(8'hFF);
    reg_write(8'h08, 32'h1);
    reg_write(8'h5A, 32'hFFFF_FFFF);
    reg_write(8'hFF, 32'h0);

    // Read-only registers
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_ERRORS, 32'h0);
    reg_read(REG_ID);
    reg_read(REG_ERRORS);

    // Legal writes with unnamed bits set, read back
    for (int n = 0; n < 6; n++) begin
      value = $urandom;
      reg_write(REG_STRIP_X, {value[31:10], 10'(random_range(0, MAX_STRIP_X))});
      reg_write(REG_ROW_OFFSET, {value[31:7], 7'(random_range(0, MAX_ROW_OFFSET))});
      reg_write(REG_SHIFT, $urandom);
      reg_write(REG_KERNEL_SET, $urandom);
      for (int address = 1; address < 8; address++)
        reg_read(8'(address));
    end

    // Edges of the legal ranges
    reg_write(REG_STRIP_X, MAX_STRIP_X);
    reg_write(REG_STRIP_X, MAX_STRIP_X + 1);
    reg_write(REG_STRIP_X, 1023);
    reg_read(REG_STRIP_X);
    reg_write(REG_ROW_OFFSET, MAX_ROW_OFFSET);
    reg_write(REG_ROW_OFFSET, MAX_ROW_OFFSET + 1);
    reg_write(REG_ROW_OFFSET, 127);
    reg_read(REG_ROW_OFFSET);
    strip_start(1023, 1);
    reg_read(REG_STRIP_START);
    reg_read(REG_STATUS);
    reg_write(REG_STRIP_START, {5'h1F, 11'd0, 6'h3F, 10'd5});
    reg_write(REG_STRIP_START, {5'd0, 11'd2, 6'd0, 10'd1023});
    reg_write(REG_STRIP_START, {5'd0, 11'd2047, 6'd0, 10'd0});
    reg_write(REG_STRIP_START, {5'd0, 11'd1025, 6'd0, 10'd0});
    reg_read(REG_STRIP_START);
    strip_start(0, 1024);
    reg_read(REG_STRIP_START);
    reg_read(REG_STATUS);
    reg_read(REG_ERRORS);

    // Reads and writes between rows, with a busy render stream
    random_kernels(0);
    random_kernels(1);
    random_grid(12000, 8000);
    load_memories();
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
    reg_write(REG_ROW_OFFSET, random_range(0, MAX_ROW_OFFSET));
    reg_write(REG_SHIFT, 25);
    strip_start(random_range(0, 1000), 16);
    for (int a = 0; a < 24; a++) begin
      send_row(random_row());
      case (a % 4)
        0: reg_read(REG_STATUS);
        1: reg_write(REG_SHIFT, random_range(22, 28));
        2: reg_read(8'(random_range(0, 9)));
        default: reg_write(REG_KERNEL_SET, $urandom);
      endcase
    end
    reg_read(REG_STATUS);
    reg_read(REG_ERRORS);
    drain();
  endtask

  // ==========================================================================
  // Run 5: render stream backpressure
  // ==========================================================================

  task automatic run_backpressure();
    int waiting;
    int stalled;
    int transfers;

    random_kernels(0);
    random_kernels(1);
    random_grid(12000, 8000);
    load_memories();
    reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
    reg_write(REG_ROW_OFFSET, random_range(0, MAX_ROW_OFFSET));
    reg_write(REG_SHIFT, 26);

    // Hold rnd_ready low until the queue and then the row buffer are full
    ready_mode = READY_NEVER;
    strip_start(random_range(0, 900), 90);
    fork
      send_random_rows(98);
      begin
        repeat (3500) @(negedge clk);
        if (msk_ready)
          fail("mask stream still open with the render stream held for 3500 cycles");
        if (beats_by_kind[KIND_PIXELS] != 0)
          fail("render beats left while rnd_ready was low");
        ready_mode = READY_ALWAYS;
      end
    join
    reg_read(REG_STATUS);
    drain();

    // Random ready at several duty cycles, responses mixed in
    ready_mode = READY_RANDOM;
    for (int n = 0; n < 3; n++) begin
      ready_percent = n == 0 ? 15 : (n == 1 ? 50 : 90);
      reg_write(REG_SHIFT, random_range(22, 28));
      strip_start(random_range(0, 900), 10);
      for (int a = 0; a < 18; a++) begin
        send_row(random_row());
        if (a % 5 == 4)
          reg_read(REG_STATUS);
      end
    end
    drain();

    // Next strip configured right behind the last row, with most passes of
    // the first strip still waiting for the render stream
    ready_percent = 4;
    reg_write(REG_KERNEL_SET, 1);
    strip_start(random_range(0, 900), 24);
    send_random_rows(32);
    random_kernels(0);
    send_kernel(0, 0, TAPS);
    random_grid(-4000, 20000);
    send_grid(0, NODE_COUNT - 3);
    reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
    reg_write(REG_ROW_OFFSET, random_range(0, MAX_ROW_OFFSET));
    reg_write(REG_SHIFT, random_range(22, 28));
    reg_write(REG_KERNEL_SET, 0);
    strip_start(random_range(0, 900), 10);
    send_random_rows(18);
    ready_percent = 50;
    drain();

    // Error responses and register reads between rows while the queue
    // fills, some right behind the last row, so that responses compete with
    // passes for the last free entries
    for (int round = 0; round < 3; round++) begin
      ready_mode = READY_NEVER;
      waiting = beats_by_kind[KIND_PIXELS] + beats_by_kind[KIND_READ]
              + beats_by_kind[KIND_ERROR] + beats_by_kind[KIND_CRC];
      strip_start(random_range(0, 900), 20);
      fork
        begin
          for (int a = 0; a < 28; a++) begin
            send_row(random_row());
            repeat (round + 1)
              send_beat(1'b1, {$urandom, $urandom, $urandom, 16'($urandom), 12'($urandom), 4'd9});
            if (a % 4 == 3)
              reg_read(REG_STATUS);
          end
          repeat (4 * round + 2)
            send_beat(1'b1, {$urandom, $urandom, $urandom, 16'($urandom), 12'($urandom), 4'd14});
          reg_read(REG_ERRORS);
        end
        begin
          stalled = 0;
          transfers = mask_transfers;
          while (stalled < 600) begin
            @(negedge clk);
            stalled = mask_transfers == transfers ? stalled + 1 : 0;
            transfers = mask_transfers;
          end
          if (beats_by_kind[KIND_PIXELS] + beats_by_kind[KIND_READ] + beats_by_kind[KIND_ERROR]
              + beats_by_kind[KIND_CRC] != waiting)
            fail("render beats left while rnd_ready was low");
          if (model.fixed_beats.size() + model.floating_beats.size() < QUEUE_BEATS)
            fail($sformatf("only %0d beats were waiting when rnd_ready returned",
                           model.fixed_beats.size() + model.floating_beats.size()));
          ready_mode = READY_RANDOM;
          ready_percent = 40;
        end
      join
      drain();
    end
  endtask

  // ==========================================================================
  // Run 6: mask stream pauses
  // ==========================================================================

  task automatic run_pauses();
    random_kernels(0);
    random_kernels(1);
    random_grid(12000, 8000);
    gap_percent = 50;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    load_memories();
    reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
    reg_write(REG_ROW_OFFSET, random_range(0, MAX_ROW_OFFSET));
    reg_write(REG_SHIFT, 26);
    strip_start(random_range(0, 900), 20);
    for (int a = 0; a < 28; a++) begin
      if (a % 3 == 0)
        send_row(random_row(), random_range(0, 4), random_range(1, 300));
      else
        send_row(random_row());
    end

    // Pauses inside kernel and grid packets
    random_kernels(1);
    send_beat(1'b1, {104'd0, 8'(TAPS), 8'd0, 3'd0, 1'b1, OP_KERNEL});
    for (int t = 0; t < TAPS; t++) begin
      send_beat(1'b0, 128'(kernel_image[1][t]));
      if (t % 20 == 7)
        idle(random_range(50, 200));
    end
    random_grid(12000, 8000);
    send_beat(1'b1, {87'd0, 9'(NODE_COUNT), 7'd0, 17'd0, 4'd0, OP_GRID});
    for (int n = 0; n < NODE_COUNT; n++) begin
      send_beat(1'b0, 128'(grid_image[n]));
      if (n % 50 == 3)
        idle(random_range(50, 200));
    end
    reg_write(REG_KERNEL_SET, 1);
    gap_percent = 20;
    strip_start(random_range(0, 900), 6);
    for (int a = 0; a < 14; a++)
      send_row(random_row(), 2, a * 20);
    drain();
  endtask

  // ==========================================================================
  // Run 7: reset in mid-traffic
  // ==========================================================================

  // The held beat is raised once the reset has taken effect, because a
  // data beat taken in the cycle in which rst_n is first sampled low may or
  // may not reach a memory. cycles is at least 2.
  task automatic reset_holding(logic [127:0] held, int cycles);
    int start;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    msk_first = 1'b0;
    msk_data  = held;
    msk_valid = 1'b1;
    repeat (cycles - 2) @(negedge clk);
    rst_n = 1'b1;
    start = mask_transfers;
    while (mask_transfers == start)
      @(negedge clk);
    msk_valid = 1'b0;
  endtask

  task automatic run_reset();
    logic [8 * ROW_PIXELS - 1:0] pixels;
    int base;
    int gx;
    int gy;
    int node;
    int sweeps;

    random_kernels(0);
    random_kernels(1);
    random_grid(12000, 8000);
    load_memories();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
    reg_write(REG_SHIFT, 26);
    strip_start(random_range(0, 900), 20);
    send_random_rows(14);

    // Cut a row after three data beats, with passes in flight
    pixels = random_row();
    send_beat(1'b1, 128'(OP_ROW));
    for (int b = 0; b < 3; b++)
      send_beat(1'b0, pixels[128 * b +: 128]);
    msk_first = 1'b0;
    msk_data  = pixels[128 * 3 +: 128];
    msk_valid = 1'b1;
    apply_reset(1);

    // The held beat is taken in the first cycle of msk_ready and discarded
    for (int b = 3; b < ROW_BEATS; b++)
      send_beat(1'b0, pixels[128 * b +: 128]);
    reg_read(REG_ERRORS);
    for (int address = 0; address < 8; address++)
      reg_read(8'(address));

    // Memories survive reset; registers are set again
    reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
    reg_write(REG_ROW_OFFSET, random_range(0, MAX_ROW_OFFSET));
    reg_write(REG_SHIFT, 27);
    strip_start(random_range(0, 900), 30);
    ready_mode = READY_ALWAYS;
    gap_percent = 85;
    base = beats_by_kind[KIND_PIXELS];
    fork
      send_random_rows(38);
      begin
        while (beats_by_kind[KIND_PIXELS] < base + 10 * BEATS_PER_PASS + 3)
          @(negedge clk);
        apply_reset(5);
      end
    join
    gap_percent = 0;

    // Registers and counters after a reset in mid-pass
    send_beat(1'b1, {112'd0, REG_ID, 4'd0, OP_REG_READ});
    reg_read(REG_STATUS);
    reg_read(REG_ERRORS);
    drain();

    // A read held through a long reset is taken in the first cycle of
    // msk_ready, then a fresh strip runs on the kept memories
    msk_first = 1'b1;
    msk_data  = {112'd0, REG_STATUS, 4'd0, OP_REG_READ};
    msk_valid = 1'b1;
    apply_reset(12);
    begin
      int start;
      start = mask_transfers;
      while (mask_transfers == start)
        @(negedge clk);
      msk_valid = 1'b0;
    end
    reg_write(REG_SHIFT, 25);
    strip_start(random_range(0, 900), 6);
    send_random_rows(14);
    drain();

    // Kernel and grid loads cut by a reset. Each held data beat reads as a
    // register write header (STRIP_START, then SHIFT), so the register
    // reads show a parser that decodes it, and the pixels show a word that
    // reaches a memory.
    gx   = 2 * random_range(0, 7);
    gy   = random_range(2, 14);
    node = GRID_NODES * gy + gx;
    random_kernels(0);
    random_grid(-6000, 20000);
    reg_write(REG_KERNEL_SET, 1);
    send_kernel(0, 10, 40, 15);
    reset_holding({32'($urandom), 32'($urandom), {5'd0, 11'd8, 6'd0, 10'd100}, 16'd0,
                   REG_STRIP_START, 4'd0, OP_REG_WRITE}, 4);
    send_grid(node - 20, 40, 20);
    reset_holding({64'($urandom), 32'd17, 16'd0, REG_SHIFT, 4'd0, OP_REG_WRITE}, 2);
    for (int address = 0; address < 8; address++)
      reg_read(8'(address));

    // Words still in flight at a reset may be lost, so they are sent again
    send_kernel(0, 21, 4);
    send_grid(node - 4, 4);
    reg_write(REG_STRIP_X, 64 * gx + random_range(0, 64 - W));
    reg_write(REG_SHIFT, 26);
    strip_start(64 * gy + random_range(0, 56), 3);
    send_random_rows(11);
    drain();

    // Resets at steps across a pass, its coefficients and its results
    sweeps = 0;
    for (int delay = 0; delay < 200; delay += 13) begin
      reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
      reg_write(REG_SHIFT, 26);
      strip_start(random_range(0, 900), 2);
      send_random_rows(9);
      idle(delay);
      apply_reset(2);
      sweeps++;
    end
    reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
    reg_write(REG_SHIFT, 26);
    strip_start(random_range(0, 900), 3);
    send_random_rows(11);
    drain();

    if (reset_count != 5 + sweeps)
      fail($sformatf("expected %0d resets after power-up, saw %0d", 5 + sweeps, reset_count));
  endtask

  // ==========================================================================
  // Run 8: arithmetic limits
  // ==========================================================================

  task automatic run_limits();
    int shifts [16] = '{0, 1, 14, 26, 38, 40, 41, 42, 43, 44, 45, 46, 47, 62, 63, 63};

    // Extreme taps in set 0, one centre tap in set 1
    for (int t = 0; t < TAPS; t++) begin
      kernel_image[0][t] = {12'h800, 12'h7FF, 12'h800, 12'h7FF};
      kernel_image[1][t] = t == 40 ? {12'h001, 12'hFFF, 12'h003, 12'h001} : 48'd0;
    end
    for (int n = 0; n < NODE_COUNT; n++)
      grid_image[n] = {16'h8000, 16'h7FFF, 16'h8000, 16'h7FFF};
    load_memories();

    // Largest sums of both signs, shifts across the 46-bit range
    reg_write(REG_STRIP_X, 0);
    reg_write(REG_ROW_OFFSET, 0);
    for (int sign = 0; sign < 2; sign++) begin
      if (sign == 1) begin
        for (int n = 0; n < NODE_COUNT; n++)
          grid_image[n] = {16'h7FFF, 16'h8000, 16'h7FFF, 16'h8000};
        send_grid(0, NODE_COUNT);
      end
      strip_start(0, 16);
      for (int a = 0; a < 24; a++) begin
        if (a >= 8)
          reg_write(REG_SHIFT, shifts[a - 8]);
        send_row(a % 5 == 0 ? random_row() : flat_row(8'hFF));
      end
    end
    reg_write(REG_STRIP_X, MAX_STRIP_X);
    reg_write(REG_ROW_OFFSET, MAX_ROW_OFFSET);
    reg_write(REG_SHIFT, 42);
    strip_start(1024 - 4, 4);
    send_random_rows(12);

    // Grid with odd node sums gives coefficient ties at fx = 32 and fy = 0
    for (int n = 0; n < NODE_COUNT; n++)
      grid_image[n] = {16'(random_range(-3, 3)), 16'(random_range(-3, 3)),
                       16'(random_range(-3, 3)), 16'(random_range(-3, 3))};
    send_grid(0, NODE_COUNT);
    reg_write(REG_KERNEL_SET, 1);
    for (int s = 0; s < 4; s++) begin
      reg_write(REG_STRIP_X, s == 0 ? 0 : random_range(0, MAX_STRIP_X));
      reg_write(REG_ROW_OFFSET, s == 0 ? 0 : random_range(0, MAX_ROW_OFFSET));
      reg_write(REG_SHIFT, s);
      strip_start(64 * random_range(0, 15), 3);
      send_random_rows(11);
    end

    // Output ties with every coefficient 1
    for (int n = 0; n < NODE_COUNT; n++)
      grid_image[n] = 64'h0001_0001_0001_0001;
    send_grid(0, NODE_COUNT);
    for (int s = 1; s < 4; s++) begin
      reg_write(REG_SHIFT, s);
      strip_start(random_range(0, 1000), 2);
      send_random_rows(10);
    end
    drain();

    run_saturation();

    expect_events("a positive coefficient tie", events.coef_tie_positive);
    expect_events("a negative coefficient tie", events.coef_tie_negative);
    expect_events("an output tie to the lower even value", events.out_tie_down);
    expect_events("an output tie to the upper even value", events.out_tie_up);
    expect_events("saturation at 4095", events.saturate_high);
    expect_events("saturation at 0", events.saturate_low);
  endtask

  // Kernels 0 and 1 take -2048 on the 8 x 8 taps of kernel rows and
  // columns 0 to 7, and kernel 3 takes 1 on the centre tap. With flat rows
  // of 128 and nodes of -32768 for kernels 0 and 1, V is exactly 2^40 plus
  // 128 times the kernel 3 node, so pass r with SHIFT r has a quotient whose
  // only bit at 2^12 or above is 2^(40 - r).
  task automatic run_saturation();
    logic [15:0] small_nodes [4] = '{16'd0, 16'd1, 16'd3, 16'h7FFF};
    logic [15:0] large_node;

    for (int t = 0; t < TAPS; t++) begin
      kernel_image[0][t] = '0;
      if (t / KERNEL_SIZE < 8 && t % KERNEL_SIZE < 8)
        kernel_image[0][t][23:0] = {12'h800, 12'h800};
      if (t == TAPS / 2)
        kernel_image[0][t][47:36] = 12'd1;
    end
    send_kernel(0, 0, TAPS);
    reg_write(REG_KERNEL_SET, 0);
    reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
    reg_write(REG_ROW_OFFSET, random_range(0, MAX_ROW_OFFSET));

    // Positive quotients 2^40 down to 2^12, exact and with small additions,
    // then negative sums from -2^39
    for (int variant = 0; variant < 5; variant++) begin
      large_node = variant < 4 ? 16'h8000 : 16'h4000;
      for (int n = 0; n < NODE_COUNT; n++)
        grid_image[n] = {small_nodes[variant % 4], 16'd0, large_node, large_node};
      send_grid(0, NODE_COUNT);
      strip_start(random_range(0, 990), 29);
      for (int a = 0; a < 37; a++) begin
        if (a >= 8)
          reg_write(REG_SHIFT, a - 8);
        send_row(flat_row(8'd128));
      end
    end

    // Remainders one sticky bit above the half at SHIFT 34 to 41. Rows of
    // 2^m and a kernel 3 node of 8 give V = 2^(33 + m) + 2^(m + 3), which
    // rounds up to 1 from a quotient of 0.
    for (int n = 0; n < NODE_COUNT; n++)
      grid_image[n] = {16'd8, 16'd0, 16'h8000, 16'h8000};
    send_grid(0, NODE_COUNT);
    for (int m = 0; m < 8; m++) begin
      reg_write(REG_SHIFT, 34 + m);
      strip_start(random_range(0, 1000), 1);
      repeat (KERNEL_SIZE) send_row(flat_row(8'(1 << m)));
    end
    drain();
  endtask

  // ==========================================================================
  // Run 9: malformed packets
  // ==========================================================================

  task automatic run_malformed();
    random_kernels(0);
    random_kernels(1);
    random_grid(12000, 8000);
    load_memories();
    reg_write(REG_SHIFT, 26);

    // Stray data beats and bad opcodes
    send_beat(1'b0, {$urandom, $urandom, $urandom, $urandom});
    send_beat(1'b0, 128'd0);
    for (int op = 0; op < 16; op++) begin
      if (op >= 1 && op <= 5)
        continue;
      send_beat(1'b1, {$urandom, $urandom, $urandom, 16'($urandom), 12'($urandom), 4'(op)});
      repeat (op % 3) send_beat(1'b0, {$urandom, $urandom, $urandom, $urandom});
    end
    reg_read(REG_ERRORS);
    reg_write(8'h40, 32'h0);
    send_beat(1'b0, 128'd9);
    reg_read(REG_ERRORS);

    // Ranges out of bounds, with their data beats following
    send_beat(1'b1, {104'd0, 8'd0, 8'd0, 3'd0, 1'b0, OP_KERNEL});
    send_beat(1'b0, 128'd5);
    send_beat(1'b1, {104'd0, 8'd2, 8'd80, 3'd0, 1'b1, OP_KERNEL});
    send_beat(1'b0, 128'd5);
    send_beat(1'b0, 128'd6);
    send_beat(1'b1, {104'd0, 8'd255, 8'd255, 3'd0, 1'b0, OP_KERNEL});
    send_beat(1'b1, {87'd0, 9'd0, 7'd0, 17'd0, 4'd0, OP_GRID});
    send_beat(1'b1, {87'd0, 9'd2, 7'd0, 17'd288, 4'd0, OP_GRID});
    send_beat(1'b0, 128'd7);
    send_beat(1'b1, {87'd0, 9'd1, 7'd0, 17'h1FFFF, 4'd0, OP_GRID});
    send_beat(1'b1, {87'd0, 9'd511, 7'd0, 17'd0, 4'd0, OP_GRID});
    reg_read(REG_ERRORS);

    // Rows with no open strip
    send_random_rows(2);

    // Truncated packets of each kind, followed by every kind of header
    random_kernels(1);
    send_kernel(1, 5, 60, 23);
    send_kernel(1, 0, 4, 0);
    random_grid(-3000, 9000);
    send_grid(17, 200, 100);
    send_grid(0, 3, 1);
    send_beat(1'b1, 128'(OP_ROW));
    reg_read(REG_STATUS);
    strip_start(random_range(0, 900), 6);
    for (int cut = 0; cut < ROW_BEATS; cut++) begin
      send_beat(1'b1, 128'(OP_ROW));
      repeat (cut) send_beat(1'b0, {$urandom, $urandom, $urandom, $urandom});
    end
    send_random_rows(3);
    send_beat(1'b1, {$urandom, $urandom, $urandom, 16'($urandom), 12'($urandom), 4'd1});
    send_beat(1'b0, 128'd1);
    send_beat(1'b1, 128'(OP_ROW));
    send_beat(1'b1, {104'd0, 8'd1, 8'd0, 3'd0, 1'b1, OP_KERNEL});
    send_beat(1'b1, 128'(OP_ROW));
    send_beat(1'b1, 128'hF);
    send_random_rows(11);

    // Rows after the last row, while the last passes may still render
    send_random_rows(2);
    reg_read(REG_STATUS);
    send_random_rows(1);

    // Render with the partly written kernel set and grid
    reg_write(REG_KERNEL_SET, 1);
    strip_start(random_range(0, 900), 4);
    send_random_rows(12);
    send_beat(1'b0, 128'd3);
    reg_read(REG_STATUS);
    reg_read(REG_ERRORS);
    drain();
  endtask

  // ==========================================================================
  // Run 10: replay of the Python model's vectors
  // ==========================================================================

  logic [MASK_WIDTH+3:0] vector_mask [0:8191];

  task automatic run_vectors();
    string       mask_file;
    string       render_file;
    render_model replay;
    int          count;

    mask_file   = $sformatf("tests/cases/rdr_p%0d_mask.hex", PIXELS);
    render_file = $sformatf("tests/cases/rdr_p%0d_render.hex", PIXELS);
    foreach (vector_mask[n])
      vector_mask[n] = '0;
    foreach (vector_render[n])
      vector_render[n] = '0;
    $readmemh(mask_file, vector_mask);
    $readmemh(render_file, vector_render);

    // Models against each other, before the design sees a beat
    replay = new();
    replay.keep_history = 1;
    count = 0;
    while (!vector_mask[count][MASK_WIDTH+1]) begin
      replay.beat(vector_mask[count][MASK_WIDTH-1:0], vector_mask[count][MASK_WIDTH]);
      count++;
    end
    if (count == 0)
      fail($sformatf("no beats read from %s", mask_file));
    if (replay.fault != "")
      fail(replay.fault);
    foreach (replay.history[n]) begin
      if (!vector_render[n][RENDER_WIDTH+3]
          || vector_render[n][RENDER_WIDTH+2:0] !== {replay.history[n].last,
                                                     replay.history[n].kind,
                                                     replay.history[n].data})
        fail($sformatf("replay: beat %0d of the bench model differs from %s", n, render_file));
    end
    if (vector_render[replay.history.size()][RENDER_WIDTH+3])
      fail($sformatf("replay: %s holds more beats than the bench model", render_file));
    $display("replay: %0d mask beats, %0d render beats agree between the models", count,
             replay.history.size());

    // Design against both
    vector_check = 1;
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    for (int n = 0; n < count; n++)
      send_beat(vector_mask[n][MASK_WIDTH], vector_mask[n][MASK_WIDTH-1:0]);
    drain();
    if (vector_expected_index != replay.history.size())
      fail($sformatf("replay: %0d of %0d render beats arrived", vector_expected_index,
                     replay.history.size()));
  endtask

  // ==========================================================================
  // Run 11: one-cycle resets while a pass completes
  // ==========================================================================

  // Each strip has two rows and renders one pass, whose six PIXELS beats
  // leave from 114 cycles after the ninth row. The pulses land shortly
  // before and while they leave, when the results are in the tiles.
  task automatic run_reset_pulse();
    int offsets [8] = '{104, 107, 109, 111, 113, 115, 117, 120};
    int start;

    random_kernels(0);
    random_kernels(1);
    random_grid(12000, 8000);
    load_memories();

    foreach (offsets[n]) begin
      reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
      reg_write(REG_SHIFT, 26);
      strip_start(random_range(0, 900), 2);
      send_random_rows(KERNEL_SIZE);
      idle(offsets[n]);

      // rst_n is sampled low at exactly one edge
      $display("reset_pulse: one-cycle reset %0d cycles after the last row beat", offsets[n]);
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;

      // Read raised once the reset has taken effect, so that it waits for
      // the first cycle of msk_ready. Until new rows arrive only its
      // response may leave.
      @(negedge clk);
      pulse_offset = offsets[n];
      msk_first = 1'b1;
      msk_data  = {112'd0, REG_STATUS, 4'd0, OP_REG_READ};
      msk_valid = 1'b1;
      start = mask_transfers;
      while (mask_transfers == start)
        @(negedge clk);
      msk_valid = 1'b0;
      drain(100);
      pulse_offset = -1;
    end

    // Normal strip after the last pulse
    reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
    reg_write(REG_SHIFT, 26);
    strip_start(random_range(0, 900), 3);
    send_random_rows(11);
    drain();

    if (reset_count != $size(offsets))
      fail($sformatf("expected %0d resets after power-up, saw %0d", $size(offsets), reset_count));
  endtask

  // ==========================================================================
  // Run 12: long stall of the render stream
  // ==========================================================================

  // The workload's strip with rnd_ready held low. The output queue fills
  // within about 2,000 cycles of the strip start and the passes then stall.
  // The stretch from 3,000 cycles after the last row for +stall_cycles=N
  // cycles (16,000 by default) is the stalled window, which power analysis
  // reads through stall_window. The status read after the last row is a
  // barrier that cannot take effect before the render stream moves, so the
  // mask stream must stay closed through the window.
  task automatic run_stall();
    int rows;
    int hold;
    int start;

    if (!$value$plusargs("stall_cycles=%d", hold))
      hold = 16000;

    optical_kernels(0);
    optical_kernels(1);
    random_grid(16384, 3000);
    load_memories();

    reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
    reg_write(REG_ROW_OFFSET, random_range(0, MAX_ROW_OFFSET));
    reg_write(REG_SHIFT, 26);
    reg_write(REG_KERNEL_SET, $urandom_range(1));

    rows = TIMED_PASSES + 8;
    ready_mode = READY_NEVER;
    strip_start(random_range(0, 1024 - rows), rows);
    random_layout(model.strip_x - 4, model.strip_y0 - 4, W + 8, rows + 8);
    for (int a = 0; a < rows + 8; a++)
      send_row(layout_row(a));
    reg_read(REG_STATUS);
    idle(3000);

    // Beat held at the window start
    if (model.fixed_beats.size() == 0)
      fail("stalled window: the model expects no render beat");
    if (!rnd_valid)
      fail("stalled window: rnd_valid is 0 with the output queue full");
    if (!same_beat(model.fixed_beats[0], rnd_kind, rnd_last, rnd_data))
      fail($sformatf("stalled window: render stream holds %s, expected %s",
                     beat_text(rnd_kind, rnd_last, rnd_data),
                     beat_text(model.fixed_beats[0].kind, model.fixed_beats[0].last,
                               model.fixed_beats[0].data)));

    // The render monitor checks that the beat is held
    start = cycle;
    stall_window = 1'b1;
    idle(hold);
    stall_window = 1'b0;
    $display("stall: render stream held back, stalled window of %0d cycles from cycle %0d",
             cycle - start, start);

    ready_mode = READY_ALWAYS;
    drain();
  endtask

  // ==========================================================================
  // Run 13: memory words of a completed packet through a reset
  // ==========================================================================

  // rst_n is sampled low at the given edge, then for cycles - 1 more.
  // Called at least one falling edge ahead of that edge.
  task automatic reset_at(int edge_index, int cycles = 1);
    if (cycle > edge_index)
      fail($sformatf("reset wanted at edge %0d, already at %0d", edge_index, cycle));
    while (cycle < edge_index)
      @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Sends a row and pulses the reset offset edges after its last beat. With
  // offset 0 the last beat and the first low rst_n meet at one edge.
  task automatic send_row_then_reset(logic [8 * ROW_PIXELS - 1:0] pixels, int offset);
    int last_edge;
    int start;
    send_beat(1'b1, 128'(OP_ROW));
    for (int b = 0; b < ROW_BEATS - 1; b++)
      send_beat(1'b0, pixels[128 * b +: 128]);
    msk_first = 1'b0;
    msk_data  = pixels[128 * (ROW_BEATS - 1) +: 128];
    msk_valid = 1'b1;
    start = mask_transfers;
    while (!msk_ready)
      @(negedge clk);
    last_edge = cycle;
    if (offset > 0) begin
      @(negedge clk);
      msk_valid = 1'b0;
    end
    reset_at(last_edge + offset);
    msk_valid = 1'b0;
    if (mask_transfers != start + 1)
      fail("last row beat ahead of the reset was not taken");
  endtask

  // First edge from last_edge + 3 at which msk_ready is 1. msk_ready comes
  // from a register, so its value at a falling edge is the one that the
  // next rising edge samples.
  task automatic wait_ready_after(int last_edge, output int ready_edge);
    while (cycle < last_edge + 3 || !msk_ready)
      @(negedge clk);
    ready_edge = cycle;
  endtask

  // One pass from y0 = 100, which reads every word of the kernel set and
  // the nodes of grid rows 1 and 2 under the strip
  task automatic check_pass(int kernel_set, int strip_x, int shift = 22);
    reg_write(REG_KERNEL_SET, kernel_set);
    reg_write(REG_STRIP_X, strip_x);
    reg_write(REG_SHIFT, shift);
    strip_start(100, 1);
    send_random_rows(KERNEL_SIZE);
    drain(20);
  endtask

  task automatic run_memory_reset();
    int word;

    random_kernels(0);
    random_kernels(1);
    random_grid(12000, 8000);
    load_memories();

    // One kernel word to the inactive set while passes run back to back
    for (int offset = 0; offset <= 12; offset++) begin
      reg_write(REG_KERNEL_SET, 0);
      reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
      reg_write(REG_SHIFT, 26);
      strip_start(100, 100);
      send_random_rows(20);
      idle(300);
      word = random_range(0, TAPS - 1);
      kernel_image[1][word] = random_word(2048);
      send_kernel(1, word, 1);
      send_random_rows(1);
      port_log.delete();
      port_log_on = 1;
      send_row_then_reset(random_row(), offset);
      @(negedge clk);
      port_log_on = 0;
      $display("memory_reset: kernel word %0d, reset %0d cycles after the last row beat, render taken at%s",
               word, offset, render_near(reset_cycle));
      check_pass(1, random_range(0, MAX_STRIP_X));
    end
  endtask

  // One grid node, with the engine idle and behind running passes. GRID is
  // a barrier, so behind the passes its data beat is taken while the header
  // waits. The reset lands from the first edge at which the rule keeps the
  // node, and the check pass uses SHIFT 26, where few pixels saturate.
  task automatic run_grid_reset();
    int node;
    int gx;
    int last_edge;
    int ready_edge;

    random_kernels(0);
    random_kernels(1);
    random_grid(12000, 8000);
    load_memories();

    for (int trial = 0; trial < 8; trial++) begin
      reg_write(REG_KERNEL_SET, 0);
      if (trial % 2 == 1) begin
        reg_write(REG_SHIFT, 26);
        strip_start(100, 100);
        send_random_rows(20);
        idle(100);
      end
      gx   = random_range(0, (1024 - W) / 64);
      node = GRID_NODES + gx;
      grid_image[node] = {16'(random_range(-8000, 8000)), 16'(random_range(-8000, 8000)),
                          16'(random_range(-8000, 8000)), 16'(random_range(4000, 20000))};
      send_grid(node, 1);
      last_edge = last_mask_cycle;
      wait_ready_after(last_edge, ready_edge);
      reset_at(ready_edge + trial / 2);
      $display("grid_reset: node %0d (%s), msk_ready from T + %0d, reset at T + %0d", node,
               trial % 2 ? string'("passes running") : string'("engine idle"),
               ready_edge - last_edge, ready_edge + trial / 2 - last_edge);
      check_pass(0, 64 * gx, 26);
    end
  endtask

  // A multi-word KERNEL packet to the inactive set backs up behind the
  // passes, one word a pass. Every word must be kept by a reset at or after
  // the first edge from T + 3 at which msk_ready is 1, with the stream idle
  // up to the reset or with a row sent after the packet.
  task automatic run_memory_reset_rule();
    int delays [7] = '{0, 1, 2, 3, 41, 82, 123};
    int first;
    int count;
    int last_edge;
    int ready_edge;

    random_kernels(0);
    random_kernels(1);
    random_grid(12000, 8000);
    load_memories();

    for (int trial = 0; trial < 20; trial++) begin
      count = trial % 2 == 0 ? 8 : 5;
      reg_write(REG_KERNEL_SET, 0);
      reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
      reg_write(REG_SHIFT, 26);
      strip_start(100, 100);
      send_random_rows(28);
      first = random_range(0, TAPS - count);
      for (int n = 0; n < count; n++)
        kernel_image[1][first + n] = random_word(2048);
      send_kernel(1, first, count);
      last_edge = last_mask_cycle;
      wait_ready_after(last_edge, ready_edge);
      if (trial < 14) begin
        reset_at(ready_edge + delays[trial / 2]);
        @(negedge clk);
        $display("memory_reset_rule: words %0d to %0d, msk_ready from T + %0d, reset at T + %0d",
                 first, first + count - 1, ready_edge - last_edge, reset_cycle - last_edge);
      end else begin
        send_row_then_reset(random_row(), 2 * (trial - 14));
        @(negedge clk);
        $display("memory_reset_rule: words %0d to %0d, msk_ready from T + %0d, row sent, reset at T + %0d",
                 first, first + count - 1, ready_edge - last_edge, reset_cycle - last_edge);
      end
      check_pass(1, random_range(0, MAX_STRIP_X));
    end

    // Three one-word packets back to back, so that the later headers and
    // words queue while the first word waits for its write slot
    for (int trial = 0; trial < 8; trial++) begin
      reg_write(REG_KERNEL_SET, 0);
      reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
      reg_write(REG_SHIFT, 26);
      strip_start(100, 100);
      send_random_rows(28);
      first = random_range(0, TAPS - 3);
      for (int n = 0; n < 3; n++)
        kernel_image[1][first + n] = random_word(2048);
      idle(11 * trial);
      for (int n = 0; n < 3; n++)
        send_kernel(1, first + n, 1);
      last_edge = last_mask_cycle;
      wait_ready_after(last_edge, ready_edge);
      reset_at(ready_edge + delays[trial % 2]);
      @(negedge clk);
      $display("memory_reset_rule: words %0d to %0d in three packets, msk_ready from T + %0d, reset at T + %0d",
               first, first + 2, ready_edge - last_edge, reset_cycle - last_edge);
      check_pass(1, random_range(0, MAX_STRIP_X));
    end
  endtask

  // ==========================================================================
  // Run 14: response near the end of a strip
  // ==========================================================================

  // A bad opcode after the last row of a one-pass strip, swept across the
  // pass so that its response is queued while the pass writes its beats.
  // The render monitor fails a response between the last PIXELS beat of a
  // strip and its CRC beat.
  task automatic run_crc_order();
    random_kernels(0);
    random_kernels(1);
    random_grid(12000, 8000);
    load_memories();
    reg_write(REG_SHIFT, 26);

    for (int gap = 100; gap <= 132; gap++) begin
      reg_write(REG_STRIP_X, random_range(0, MAX_STRIP_X));
      strip_start(100, 1);
      send_random_rows(KERNEL_SIZE);
      idle(gap);
      send_beat(1'b1, {112'd0, 8'h55, 4'd0, 4'd9});
      drain(20);
    end
  endtask

  // ==========================================================================
  // Run 15: mask stream ready at a reset
  // ==========================================================================

  function automatic string edge_text(int edge_index, int reset_edge);
    int distance;
    distance = edge_index - reset_edge;
    if (distance == 0)
      return "E";
    if (distance > 0)
      return $sformatf("E+%0d", distance);
    return $sformatf("E-%0d", -distance);
  endfunction

  // Render beats taken at E and E + 1, from the port log
  function automatic string render_near(int reset_edge);
    string text;
    text = "";
    foreach (port_log[n])
      if (port_log[n].render_taken && port_log[n].edge_index >= reset_edge
          && port_log[n].edge_index <= reset_edge + 1)
        text = {text, $sformatf(" %s (kind %0d)", edge_text(port_log[n].edge_index, reset_edge),
                                port_log[n].render_kind)};
    return text == "" ? " neither E nor E+1" : text;
  endfunction

  // Register reads back to back, with rst_n low for one to three cycles at
  // several phases of the reads. msk_ready must be 0 from E + 1 until the
  // engine leaves reset. Each trial reports the reads taken near E, which of
  // them were answered, and the render beats taken at E and E + 1.
  task automatic run_reset_ready();
    bit          stop;
    int          reset_edge;
    int          release_edge;
    int          taken;
    int          answered;
    string       headers;

    for (int variant = 0; variant < 2; variant++) begin
      for (int cycles = 1; cycles <= 3; cycles++) begin
        for (int phase = 0; phase < 6; phase++) begin
          stop = 0;
          port_log.delete();
          port_log_on = 1;
          fork
            begin
              for (int n = 0; !stop; n++)
                reg_read(variant == 0 ? REG_ID : 8'(n % 8));
            end
            begin
              repeat (20 + phase) @(negedge clk);
              reset_edge = cycle;
              reset_at(reset_edge, cycles);
              release_edge = reset_edge + cycles;
              repeat (12) @(negedge clk);
              stop = 1;
            end
          join
          msk_valid = 1'b0;
          drain(20);
          port_log_on = 0;

          // Ready from E + 1 up to the edge after rst_n is first sampled high
          foreach (port_log[n])
            if (port_log[n].edge_index > reset_edge && port_log[n].edge_index <= release_edge + 1
                && port_log[n].mask_ready)
              fail($sformatf("reset_ready: msk_ready is 1 at %s, rst_n low for %0d cycles",
                             edge_text(port_log[n].edge_index, reset_edge), cycles));

          // Reads answer in order, so the first answered ones got a READ beat
          answered = 0;
          foreach (port_log[n])
            if (port_log[n].edge_index <= reset_edge + 1 && port_log[n].render_taken
                && port_log[n].render_kind == KIND_READ)
              answered++;
          headers = "";
          taken = 0;
          foreach (port_log[n]) begin
            if (port_log[n].edge_index > reset_edge + 1 || !port_log[n].mask_taken)
              continue;
            if (port_log[n].edge_index >= reset_edge - 5)
              headers = {headers, " ", edge_text(port_log[n].edge_index, reset_edge),
                         taken < answered ? string'(" answered") : string'(" lost")};
            taken++;
          end
          $display("reset_ready: %s reads, rst_n low %0d, phase %0d: reads taken%s; render taken at%s",
                   variant == 0 ? string'("ID") : string'("mixed"), cycles, phase, headers,
                   render_near(reset_edge));
        end
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    failed            = 1'b0;
    rst_n             = 1'b0;
    msk_valid         = 1'b0;
    msk_first         = 1'b0;
    msk_data          = '0;
    rnd_ready         = 1'b1;
    bus_in_data       = '0;
    bus_in_valid      = 1'b0;
    cycle             = 0;
    cycle_limit       = 0;
    ready_mode        = READY_ALWAYS;
    ready_percent     = 100;
    gap_percent       = 0;
    bus_valid_percent = 90;
    mask_transfers    = 0;
    in_reset          = 1'b1;
    reset_released    = 1'b0;
    release_cycle     = 0;
    reset_count       = 0;
    reset_cycle       = 0;
    rst_n_sampled     = 1'b0;
    pulse_offset      = -1;
    fixed_seen        = 0;
    fixed_at_end      = 1'b1;
    idle_cycles       = 0;
    hold_pending      = 1'b0;
    hold_beat         = '0;
    bus_checked       = 0;
    vector_check      = 1'b0;
    last_mask_cycle   = 0;
    port_log_on       = 1'b0;
    vector_expected_index = 0;
    bus_history[0]    = '0;
    bus_history[1]    = '0;
    foreach (beats_by_kind[k])
      beats_by_kind[k] = 0;
    foreach (pixel_levels[k])
      pixel_levels[k] = 0;
    events = '{default: 0};
    model = new();
    stall_window      = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    @(negedge clk);
    apply_reset(6);
    repeat (4) @(negedge clk);

    case (test_name)
      "workload":     begin cycle_limit = 40000;  run_workload();     end
      "kernels":      begin cycle_limit = 60000;  run_kernels();      end
      "grid":         begin cycle_limit = 40000;  run_grid();         end
      "registers":    begin cycle_limit = 30000;  run_registers();    end
      "backpressure": begin cycle_limit = 50000;  run_backpressure(); end
      "pauses":       begin cycle_limit = 40000;  run_pauses();       end
      "reset":        begin cycle_limit = 40000;  run_reset();        end
      "limits":       begin cycle_limit = 50000;  run_limits();       end
      "malformed":    begin cycle_limit = 30000;  run_malformed();    end
      "vectors":      begin cycle_limit = 40000;  run_vectors();      end
      "reset_pulse":  begin cycle_limit = 20000;  run_reset_pulse();  end
      "stall":        begin cycle_limit = 60000;  run_stall();        end
      "memory_reset":      begin cycle_limit = 40000; run_memory_reset();      end
      "grid_reset":        begin cycle_limit = 30000; run_grid_reset();        end
      "memory_reset_rule": begin cycle_limit = 40000; run_memory_reset_rule(); end
      "crc_order":         begin cycle_limit = 30000; run_crc_order();         end
      "reset_ready":       begin cycle_limit = 20000; run_reset_ready();       end
      "stream_edges": begin
        cycle_limit = 120000;
        run_memory_reset();
        run_grid_reset();
        run_memory_reset_rule();
        run_crc_order();
        run_reset_ready();
      end
      default:        fail({"unknown test ", test_name});
    endcase

    if (bus_checked < cycle - 3)
      fail("pass-through bus was not checked in every cycle");
    $display("test=%s cycles=%0d passes=%0d beats: pixels %0d read %0d error %0d crc %0d",
             test_name, cycle, model.passes_rendered, beats_by_kind[KIND_PIXELS],
             beats_by_kind[KIND_READ], beats_by_kind[KIND_ERROR], beats_by_kind[KIND_CRC]);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
