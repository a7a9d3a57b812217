// ============================================================================
// rdr_gather.sv
// Output gather, strip CRC and queue reservations
// ============================================================================

module rdr_gather
  import rdr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [TILES*PIXEL_BITS*PIXELS-1:0]     tile_pix_data,
  input  logic [TILES-1:0]                       tile_pix_valid,
  output logic                                   pix_taken,

  input  logic                                   pass_start,
  input  logic                                   pass_final,
  input  logic                                   strip_open,
  input  logic [10:0]                            strip_rows,
  output logic                                   pass_room,
  output logic                                   pass_done,

  input  logic                                   resp_valid,
  input  logic [1:0]                             resp_kind,
  input  logic [RENDER_WIDTH-1:0]                resp_data,
  output logic                                   resp_ready,

  output logic                                   write,
  output logic [RENDER_WIDTH+2:0]                write_entry,
  input  logic [7:0]                             free
);

  localparam int          PASS_ENTRIES = BEATS_PER_PASS + 1;
  localparam int          BEAT_BITS    = $clog2(BEATS_PER_PASS);
  localparam logic [31:0] CRC_INIT     = 32'hFFFFFFFF;

  // --------------------------------------------------------------------------
  // Tile results
  // --------------------------------------------------------------------------

  // The tiles keep their results until pix_taken, so the beats are read
  // straight from the spine registers and pix_taken is sent after the last.
  logic                 all_valid;
  logic                 none_valid;
  logic                 armed;
  logic                 take;
  logic                 emitting;
  logic                 emit_final;
  logic [BEAT_BITS-1:0] beat_index;
  logic                 beat_last;

  assign all_valid  = &tile_pix_valid;
  assign none_valid = ~|tile_pix_valid;
  assign take       = armed & all_valid;

  // --------------------------------------------------------------------------
  // Pass bookkeeping
  // --------------------------------------------------------------------------

  logic [1:0] outstanding;
  logic       final_started;
  logic       taken_final;

  assign taken_final = final_started & (outstanding == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding   <= '0;
      final_started <= 1'b0;
    end else begin
      outstanding <= outstanding + {1'b0, pass_start} - {1'b0, take};

      if (pass_start && pass_final) begin
        final_started <= 1'b1;
      end else if (take && taken_final) begin
        final_started <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat sequence
  // --------------------------------------------------------------------------

  logic crc_wait;
  logic crc_due;
  logic beat_load;
  logic crc_load;
  logic resp_load;
  logic load;
  logic emitting_next;

  assign beat_load     = emitting;
  assign crc_load      = crc_due;
  assign resp_load     = resp_valid & resp_ready;
  assign load          = beat_load | crc_load | resp_load;
  assign emitting_next = take | (emitting & ~beat_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      emitting   <= 1'b0;
      emit_final <= 1'b0;
      beat_index <= '0;
      beat_last  <= 1'b0;
      pix_taken  <= 1'b0;
      crc_wait   <= 1'b0;
      crc_due    <= 1'b0;
    end else begin
      emitting  <= emitting_next;
      pix_taken <= beat_load & beat_last;
      crc_wait  <= beat_load & beat_last & emit_final;
      crc_due   <= crc_wait;

      if (take) begin
        armed <= 1'b0;
      end else if (none_valid) begin
        armed <= 1'b1;
      end

      if (take) begin
        emit_final <= taken_final;
      end

      // The last-beat flag is registered apart from the index, which drives
      // the wide beat multiplexer.
      beat_last <= emitting & (beat_index == BEAT_BITS'(BEATS_PER_PASS - 2));

      if (emitting) begin
        beat_index <= beat_last ? '0 : beat_index + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue write
  // --------------------------------------------------------------------------

  logic [31:0] crc;
  logic        write_pixels;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write        <= 1'b0;
      write_pixels <= 1'b0;
      write_entry  <= '0;
      pass_done    <= 1'b0;
    end else begin
      write        <= load;
      write_pixels <= beat_load;
      pass_done    <= (beat_load & beat_last & ~emit_final) | crc_load;

      if (beat_load) begin
        write_entry <= {beat_last, KIND_PIXELS, tile_pix_data[beat_index*RENDER_WIDTH +: RENDER_WIDTH]};
      end else if (crc_load) begin
        write_entry <= {1'b1, KIND_CRC, {(RENDER_WIDTH - 43){1'b0}}, strip_rows, ~crc};
      end else if (resp_load) begin
        write_entry <= {1'b1, resp_kind, resp_data};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Strip CRC
  // --------------------------------------------------------------------------

  logic [31:0] crc_next;

  rdr_crc32 u_crc32 (
    .crc_in  (crc),
    .data    (write_entry[RENDER_WIDTH-1:0]),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= CRC_INIT;
    end else if (strip_open) begin
      crc <= CRC_INIT;
    end else if (write_pixels) begin
      crc <= crc_next;
    end
  end

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------

  // Unreserved entries are the queue's free entries less the beat being
  // written and the reserved entries. Next cycle's count is predicted without
  // this cycle's pop, so pass_room and resp_ready can come from flops. A pixel
  // or CRC beat moves one entry from reserved to written and leaves the count
  // unchanged.
  logic [7:0] reserved;
  logic       give_back;
  logic [7:0] unreserved;
  logic [8:0] available;
  logic [8:0] demand;
  logic       room_pass;
  logic       room_response;

  assign give_back  = beat_load & beat_last & ~emit_final;
  assign unreserved = free - reserved - {7'd0, write};
  assign available  = {1'b0, unreserved} + {8'd0, give_back};
  assign demand     = (pass_start ? 9'(PASS_ENTRIES) : 9'd0) + {8'd0, resp_load};

  // A response needs room beyond a pass that may start in the same cycle,
  // because pass_start and a response transfer can coincide.
  assign room_pass     = available >= demand + 9'(PASS_ENTRIES);
  assign room_response = (available >= demand + 9'(PASS_ENTRIES + 1))
                       | ((available >= demand + 9'd1) & ~room_pass);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved   <= '0;
      pass_room  <= 1'b0;
      resp_ready <= 1'b0;
    end else begin
      reserved   <= reserved
                  + (pass_start ? 8'(PASS_ENTRIES) : 8'd0)
                  - {7'd0, beat_load}
                  - {7'd0, crc_load}
                  - {7'd0, give_back};
      pass_room  <= room_pass;
      // No response from the cycle that loads a strip's last pixel beat
      // until the CRC beat is loaded, two cycles later (interface section
      // 4.3: the CRC beat immediately follows the last PIXELS beat).
      resp_ready <= room_response & ~emitting_next & ~crc_wait
                  & ~(beat_load & beat_last & emit_final);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The unit reset comes from a register, which holds an arbitrary value
  // until rst_n has passed through it. The checks therefore start after the
  // first reset. Synthesis ignores assertions, so this flag has no cell.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(write && free == '0))
        else $error("output queue written while full");
      assert ({1'b0, free} >= {1'b0, reserved} + {8'd0, write})
        else $error("reserved entries exceed free entries");
      assert (!(beat_load && reserved == '0))
        else $error("pixel beat without a reserved entry");
      assert (!(pass_start && !pass_room))
        else $error("pass started without queue room");
      assert (!(take && outstanding == '0))
        else $error("results arrived with no pass started");
      assert (!(take && emitting))
        else $error("results arrived while the previous ones are held");
      assert (!(emitting && !all_valid))
        else $error("results dropped before pix_taken");
      assert (all_valid || none_valid)
        else $error("tile results out of lockstep");
      assert (!(strip_open && (emitting || crc_wait || crc_due || final_started)))
        else $error("strip opened while a strip signature is pending");
      assert (!(pass_start && outstanding == 2'd3))
        else $error("too many passes outstanding");
    end
  end

endmodule
