// ============================================================================
// rdr_crc32.sv
// CRC-32 update over one 96-bit render beat
// ============================================================================

module rdr_crc32
  import rdr_pkg::*;
(
  input  logic [31:0]             crc_in,
  input  logic [RENDER_WIDTH-1:0] data,
  output logic [31:0]             crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam int          TERMS      = 32 + RENDER_WIDTH;

  // Reflected update, least significant bit of byte 0 first
  function automatic logic [31:0] serial_update(logic [31:0] crc, logic [RENDER_WIDTH-1:0] bits);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < RENDER_WIDTH; i++) begin
      state = {1'b0, state[31:1]} ^ (POLYNOMIAL & {32{state[0] ^ bits[i]}});
    end
    return state;
  endfunction

  // Input bits that feed one output bit, found by passing each unit vector
  // through the serial update at elaboration
  function automatic logic [TERMS-1:0] output_terms(logic [4:0] bit_index);
    logic [TERMS-1:0] terms;
    logic [TERMS-1:0] unit;
    logic [31:0]      response;
    for (int k = 0; k < TERMS; k++) begin
      unit     = '0;
      unit[k]  = 1'b1;
      response = serial_update(unit[31:0], unit[TERMS-1:32]);
      terms[k] = response[bit_index];
    end
    return terms;
  endfunction

  // One flat XOR per output bit, so synthesis builds balanced trees
  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [TERMS-1:0] MASK = output_terms(5'(j));
    assign crc_out[j] = ^({data, crc_in} & MASK);
  end

endmodule
