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
  function automatic logic [31:0] crc_next(input logic [31:0] crc, input logic [31:0] data);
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

  // scrambler key for one dword
  function automatic logic [31:0] scramble_key(input logic [15:0] seed);
    logic [15:0] state;
    logic [31:0] key;
    state = seed;
    for (int i = 31; i >= 0; i--) begin
      key[i] = state[15];
      state = state[15] ? ({state[14:0], 1'b0} ^ SCRAMBLE_TAPS) : {state[14:0], 1'b0};
    end
    return key;
  endfunction

  // scrambler state after one dword
  function automatic logic [15:0] scramble_next(input logic [15:0] seed);
    logic [15:0] state;
    state = seed;
    for (int i = 31; i >= 0; i--) begin
      state = state[15] ? ({state[14:0], 1'b0} ^ SCRAMBLE_TAPS) : {state[14:0], 1'b0};
    end
    return state;
  endfunction

  // primitive dword from its code
  function automatic logic [35:0] primitive_dword(input logic [23:0] code);
    return {K_PRIM, PRIM_LEAD, code};
  endfunction

endpackage
