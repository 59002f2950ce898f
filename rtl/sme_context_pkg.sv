// Context row format
package sme_context_pkg;

  import sme_pkg::*;

  // Leg states. A leg whose COMMAND frame was refused holds nothing at its
  // target, so it ends in LEG_REFUSED and its context can be freed.
  typedef enum logic [2:0] {
    LEG_IDLE          = 3'd0,
    LEG_COMMAND       = 3'd1,
    LEG_DATA          = 3'd2,
    LEG_WAIT_XFER_RDY = 3'd3,
    LEG_WAIT_RESPONSE = 3'd4,
    LEG_DONE          = 3'd5,
    LEG_FAILED        = 3'd6,
    LEG_REFUSED       = 3'd7
  } leg_state_t;

  // one leg, 56 bits
  typedef struct packed {
    logic [23:0] next_offset;
    logic [15:0] start_tick;
    logic [7:0]  scsi_status;
    logic [3:0]  status;
    logic        final_burst;
    leg_state_t  state;
  } leg_row_t;

  // Run-time half of a context, one 128-bit word. The context start is kept
  // to 15 bits, and old_context marks a context whose age has passed the
  // 4,095 ticks that the completion can show, so the age never wraps.
  typedef struct packed {
    leg_row_t [1:0] legs;
    logic           old_context;
    logic [14:0]    start_tick;
  } context_row_t;

  // requesters of the run-time port
  localparam int PORT_SPLITTER = 0;
  localparam int PORT_INTAKE = 1;
  localparam int PORT_MERGER = 2;
  localparam int PORT_SUPERVISOR = 3;
  localparam int PORT_REQUESTERS = 4;

  // cmd_data fields
  localparam int CMD_HOST_ADDRESS_LSB = 0;
  localparam int CMD_BYTE_COUNT_LSB = 48;
  localparam int CMD_TARGET_A_LSB = 72;
  localparam int CMD_TARGET_B_LSB = 76;
  localparam int CMD_FIRMWARE_TAG_LSB = 80;
  localparam int CMD_BLOCK_ADDRESS_LSB = 96;

  function automatic logic leg_active(leg_state_t state);
    return state inside {LEG_COMMAND, LEG_DATA, LEG_WAIT_XFER_RDY, LEG_WAIT_RESPONSE};
  endfunction

  function automatic logic leg_finished(leg_state_t state);
    return state inside {LEG_DONE, LEG_FAILED, LEG_REFUSED};
  endfunction

  function automatic logic row_finished(context_row_t row);
    return leg_finished(row.legs[0].state) && leg_finished(row.legs[1].state);
  endfunction

  // A failed leg may still hear from its target later, so its context is
  // held until firmware releases it.
  function automatic logic row_quarantines(context_row_t row);
    return row.legs[0].state == LEG_FAILED || row.legs[1].state == LEG_FAILED;
  endfunction

  // COMMAND frame failures that leave no command open at the target
  function automatic logic refusal(logic [2:0] txs_status);
    return txs_status inside {TXS_NAK, TXS_REJECT_PERMANENT, TXS_RETRIES_EXHAUSTED};
  endfunction

  function automatic logic [3:0] frame_status(logic [2:0] txs_status);
    case (txs_status)
      TXS_NAK:               return ST_NAK;
      TXS_ACK_TIMEOUT:       return ST_ACK_TIMEOUT;
      TXS_REJECT_PERMANENT:  return ST_REJECT_PERMANENT;
      TXS_RETRIES_EXHAUSTED: return ST_RETRIES_EXHAUSTED;
      default:               return ST_LANE_RESET;
    endcase
  endfunction

endpackage
