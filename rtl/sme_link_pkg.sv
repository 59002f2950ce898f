// Link layer CRC and scrambler steps
package sme_link_pkg;

  import sme_pkg::*;

  // transmit commands from connection control
  typedef enum logic [2:0] {
    CMD_OPEN,
    CMD_ACCEPT,
    CMD_REJECT_BAD_DESTINATION,
    CMD_REJECT_RETRY,
    CMD_DONE,
    CMD_CLOSE,
    CMD_BREAK,
    CMD_DROP
  } tx_command_t;

  // CRC over one dword, most significant bit first
  function automatic logic [31:0] crc_serial(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] state;
    logic        feedback;
    state = crc;
    for (int i = 31; i >= 0; i--) begin
      feedback = state[31] ^ data[i];
      state = {state[30:0], 1'b0};
      if (feedback) begin
        state = state ^ CRC_POLY;
      end
    end
    return state;
  endfunction

  // scrambler key in the low 32 bits, next state above
  function automatic logic [47:0] scramble_serial(input logic [15:0] seed);
    logic [15:0] state;
    logic [31:0] key;
    state = seed;
    for (int i = 31; i >= 0; i--) begin
      key[i] = state[15];
      state = state[15] ? ({state[14:0], 1'b0} ^ SCRAMBLE_TAPS) : {state[14:0], 1'b0};
    end
    return {state, key};
  endfunction

  // Both steps are linear, so they are kept as one mask per output bit. The
  // parity of a masked word builds as a balanced XOR tree, where the serial
  // form above tends to leave long chains.
  typedef logic [31:0][63:0] crc_masks_t;
  typedef logic [47:0][15:0] scramble_masks_t;

  function automatic crc_masks_t crc_build_masks();
    crc_masks_t  masks;
    logic [63:0] unit;
    logic [31:0] out;
    for (int j = 0; j < 64; j++) begin
      unit = 64'd1 << j;
      out = crc_serial(unit[63:32], unit[31:0]);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = out[i];
      end
    end
    return masks;
  endfunction

  function automatic scramble_masks_t scramble_build_masks();
    scramble_masks_t masks;
    logic [47:0]     out;
    for (int j = 0; j < 16; j++) begin
      out = scramble_serial(16'd1 << j);
      for (int i = 0; i < 48; i++) begin
        masks[i][j] = out[i];
      end
    end
    return masks;
  endfunction

  localparam crc_masks_t CRC_MASKS = crc_build_masks();
  localparam scramble_masks_t SCRAMBLE_MASKS = scramble_build_masks();

  // CRC after one dword
  function automatic logic [31:0] crc_next(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] state;
    for (int i = 0; i < 32; i++) begin
      state[i] = ^({crc, data} & CRC_MASKS[i]);
    end
    return state;
  endfunction

  // scrambler key for one dword
  function automatic logic [31:0] scramble_key(input logic [15:0] seed);
    logic [31:0] key;
    for (int i = 0; i < 32; i++) begin
      key[i] = ^(seed & SCRAMBLE_MASKS[i]);
    end
    return key;
  endfunction

  // scrambler state after one dword
  function automatic logic [15:0] scramble_next(input logic [15:0] seed);
    logic [15:0] state;
    for (int i = 0; i < 16; i++) begin
      state[i] = ^(seed & SCRAMBLE_MASKS[32 + i]);
    end
    return state;
  endfunction

  // primitive dword from its code
  function automatic logic [35:0] primitive_dword(input logic [23:0] code);
    return {K_PRIM, PRIM_LEAD, code};
  endfunction

endpackage
