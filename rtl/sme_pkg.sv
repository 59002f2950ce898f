// Sataran-SME shared constants
package sme_pkg;

  // sizing
  localparam int FRAMES_IN_FLIGHT = 20;
  localparam int LANES = 8;
  localparam int CONTEXTS = 256;
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS;

  // port widths
  localparam int DWORD_BITS = 36;
  localparam int RING_BITS = 48;
  localparam int PT_BITS = 576;
  localparam int AXI_ADDR_BITS = 48;
  localparam int AXI_ID_BITS = 4;
  localparam int AXI_DATA_BITS = 256;

  // dword control flags: data when zero, primitive when 4'b1000
  localparam logic [3:0] K_DATA = 4'b0000;
  localparam logic [3:0] K_PRIM = 4'b1000;
  localparam logic [7:0] PRIM_LEAD = 8'hBC;

  // primitive codes, dword bits [23:0]
  localparam logic [23:0] P_ALIGN = 24'h000001;
  localparam logic [23:0] P_IDLE = 24'h000002;
  localparam logic [23:0] P_SOAF = 24'h000003;
  localparam logic [23:0] P_EOAF = 24'h000004;
  localparam logic [23:0] P_SOF = 24'h000005;
  localparam logic [23:0] P_EOF = 24'h000006;
  localparam logic [23:0] P_RRDY = 24'h000007;
  localparam logic [23:0] P_ACK = 24'h000008;
  localparam logic [23:0] P_NAK = 24'h000009;
  localparam logic [23:0] P_AIP = 24'h00000A;
  localparam logic [23:0] P_OPEN_ACCEPT = 24'h00000B;
  localparam logic [23:0] P_DONE = 24'h00000C;
  localparam logic [23:0] P_CLOSE = 24'h00000D;
  localparam logic [23:0] P_BREAK = 24'h00000E;
  localparam logic [23:0] P_REJ_RETRY = 24'h000101;
  localparam logic [23:0] P_REJ_PATHWAY_BLOCKED = 24'h000102;
  localparam logic [23:0] P_REJ_NO_DESTINATION = 24'h000181;
  localparam logic [23:0] P_REJ_BAD_DESTINATION = 24'h000182;
  localparam logic [23:0] P_REJ_RATE_NOT_SUPPORTED = 24'h000183;
  localparam logic [23:0] P_REJ_PROTOCOL_NOT_SUPPORTED = 24'h000184;

  // SSP frame types
  localparam logic [7:0] FT_DATA = 8'h01;
  localparam logic [7:0] FT_XFER_RDY = 8'h05;
  localparam logic [7:0] FT_COMMAND = 8'h06;
  localparam logic [7:0] FT_RESPONSE = 8'h07;
  localparam logic [7:0] FT_OPEN = 8'h81;

  // frame sizes in dwords
  localparam int HEADER_DWORDS = 6;
  localparam int DATA_PAYLOAD_DWORDS = 256;
  localparam int COMMAND_PAYLOAD_DWORDS = 2;
  localparam int XFER_RDY_PAYLOAD_DWORDS = 2;
  localparam int RESPONSE_PAYLOAD_DWORDS = 1;
  localparam int OPEN_DWORDS = 6;

  // scrambler and CRC
  localparam logic [15:0] SCRAMBLE_SEED = 16'hFFFF;
  localparam logic [15:0] SCRAMBLE_TAPS = 16'hA011;
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_SEED = 32'hFFFFFFFF;

  // frame status on txs_*
  localparam logic [2:0] TXS_ACK = 3'd0;
  localparam logic [2:0] TXS_NAK = 3'd1;
  localparam logic [2:0] TXS_ACK_TIMEOUT = 3'd2;
  localparam logic [2:0] TXS_REJECT_PERMANENT = 3'd3;
  localparam logic [2:0] TXS_RETRIES_EXHAUSTED = 3'd4;
  localparam logic [2:0] TXS_ABORTED = 3'd5;

  // completion status, higher is worse
  localparam logic [3:0] ST_GOOD = 4'd0;
  localparam logic [3:0] ST_CHECK_CONDITION = 4'd1;
  localparam logic [3:0] ST_NAK = 4'd2;
  localparam logic [3:0] ST_ACK_TIMEOUT = 4'd3;
  localparam logic [3:0] ST_XFER_RDY_TIMEOUT = 4'd4;
  localparam logic [3:0] ST_RESPONSE_TIMEOUT = 4'd5;
  localparam logic [3:0] ST_RETRIES_EXHAUSTED = 4'd6;
  localparam logic [3:0] ST_REJECT_PERMANENT = 4'd7;
  localparam logic [3:0] ST_LANE_RESET = 4'd8;
  localparam logic [3:0] ST_READ_ERROR = 4'd9;

endpackage
