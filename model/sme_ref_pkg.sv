// Sataran-SME reference model

package sme_ref_pkg;

  typedef logic [35:0] dword_t;
  typedef dword_t      dword_q_t[$];
  typedef logic [31:0] word_q_t[$];

  // primitive codes
  localparam logic [23:0] P_ALIGN       = 24'h000001;
  localparam logic [23:0] P_IDLE        = 24'h000002;
  localparam logic [23:0] P_SOAF        = 24'h000003;
  localparam logic [23:0] P_EOAF        = 24'h000004;
  localparam logic [23:0] P_SOF         = 24'h000005;
  localparam logic [23:0] P_EOF         = 24'h000006;
  localparam logic [23:0] P_RRDY        = 24'h000007;
  localparam logic [23:0] P_ACK         = 24'h000008;
  localparam logic [23:0] P_NAK         = 24'h000009;
  localparam logic [23:0] P_AIP         = 24'h00000A;
  localparam logic [23:0] P_OPEN_ACCEPT = 24'h00000B;
  localparam logic [23:0] P_DONE        = 24'h00000C;
  localparam logic [23:0] P_CLOSE       = 24'h00000D;
  localparam logic [23:0] P_BREAK       = 24'h00000E;
  localparam logic [23:0] P_REJ_RETRY   = 24'h000101;
  localparam logic [23:0] P_REJ_PATHWAY = 24'h000102;
  localparam logic [23:0] P_REJ_NO_DEST = 24'h000181;
  localparam logic [23:0] P_REJ_BAD_DEST = 24'h000182;
  localparam logic [23:0] P_REJ_RATE    = 24'h000183;
  localparam logic [23:0] P_REJ_PROTOCOL = 24'h000184;

  // SSP frame types, the SAS codes
  localparam logic [7:0] FT_DATA     = 8'h01;
  localparam logic [7:0] FT_XFER_RDY = 8'h05;
  localparam logic [7:0] FT_COMMAND  = 8'h06;
  localparam logic [7:0] FT_RESPONSE = 8'h07;

  // completion status codes, higher is worse
  localparam int ST_GOOD              = 0;
  localparam int ST_CHECK_CONDITION   = 1;
  localparam int ST_NAK               = 2;
  localparam int ST_ACK_TIMEOUT       = 3;
  localparam int ST_XFER_RDY_TIMEOUT  = 4;
  localparam int ST_RESPONSE_TIMEOUT  = 5;
  localparam int ST_RETRIES_EXHAUSTED = 6;
  localparam int ST_REJECT_PERMANENT  = 7;
  localparam int ST_LANE_RESET        = 8;
  localparam int ST_READ_ERROR        = 9;

  localparam logic [31:0] CRC_SEED = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [15:0] SCRAMBLE_SEED = 16'hFFFF;
  localparam logic [15:0] SCRAMBLE_POLY = 16'hA011;

  // Known answers, computed once outside the simulator with the same bit-serial rules
  localparam logic [31:0] KAT_CRC_ZERO  = 32'h38FB2284;   // sent CRC of the one dword 0
  localparam logic [31:0] KAT_CRC_PAIR  = 32'h82DB5CE4;   // sent CRC of 12345678, 9ABCDEF0
  localparam logic [31:0] KAT_KEY0      = 32'hB16E4B43;   // first three scrambler keys after SOF
  localparam logic [31:0] KAT_KEY1      = 32'h16CD64F8;
  localparam logic [31:0] KAT_KEY2      = 32'h36C210A5;

  localparam logic [63:0] INITIATOR_SAS = 64'h50000000_00000001;
  localparam logic [63:0] TARGET_SAS_BASE = 64'h50000000_00000100;

  // CRC and scrambler

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] d);
    logic fb;
    for (int i = 31; i >= 0; i--) begin
      fb = crc[31] ^ d[i];
      crc = crc << 1;
      if (fb)
        crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_send(word_q_t words);
    logic [31:0] crc = CRC_SEED;
    foreach (words[i])
      crc = crc_step(crc, words[i]);
    return ~crc;
  endfunction

  function automatic logic [31:0] scramble_key(ref logic [15:0] s);
    logic [31:0] key;
    logic top;
    for (int i = 31; i >= 0; i--) begin
      top = s[15];
      key[i] = top;
      s = s << 1;
      if (top)
        s = s ^ SCRAMBLE_POLY;
    end
    return key;
  endfunction

  // dwords and primitives

  function automatic dword_t prim(logic [23:0] code);
    return {4'b1000, 8'hBC, code};
  endfunction

  function automatic dword_t data_dword(logic [31:0] d);
    return {4'b0000, d};
  endfunction

  function automatic bit is_prim(dword_t dw);
    return dw[35:32] == 4'b1000 && dw[31:24] == 8'hBC;
  endfunction

  function automatic bit is_data(dword_t dw);
    return dw[35:32] == 4'b0000;
  endfunction

  function automatic bit is_known_prim(dword_t dw);
    logic [23:0] code = dw[23:0];
    if (!is_prim(dw))
      return 0;
    if (code >= P_ALIGN && code <= P_BREAK)
      return 1;
    return code == P_REJ_RETRY || code == P_REJ_PATHWAY || code == P_REJ_NO_DEST ||
           code == P_REJ_BAD_DEST || code == P_REJ_RATE || code == P_REJ_PROTOCOL;
  endfunction

  function automatic bit is_reject(logic [23:0] code);
    return code[23:8] == 16'h0001;
  endfunction

  function automatic bit reject_is_permanent(logic [23:0] code);
    return code[7];
  endfunction

  // Scramble content, append the CRC and wrap in start and end primitives
  function automatic dword_q_t wrap_frame(word_q_t content, logic [23:0] start_code,
                                          logic [23:0] end_code);
    dword_q_t out;
    logic [15:0] s = SCRAMBLE_SEED;
    logic [31:0] crc = crc_send(content);
    out.push_back(prim(start_code));
    foreach (content[i])
      out.push_back(data_dword(content[i] ^ scramble_key(s)));
    out.push_back(data_dword(crc ^ scramble_key(s)));
    out.push_back(prim(end_code));
    return out;
  endfunction

  // Remove scrambling from the dwords received between start and end, CRC included
  function automatic word_q_t descramble(word_q_t received);
    word_q_t out;
    logic [15:0] s = SCRAMBLE_SEED;
    foreach (received[i])
      out.push_back(received[i] ^ scramble_key(s));
    return out;
  endfunction

  // Check the last word of descrambled content as the CRC of the rest
  function automatic bit crc_good(word_q_t words);
    word_q_t body;
    if (words.size() < 2)
      return 0;
    body = words[0:words.size()-2];
    return crc_send(body) == words[words.size()-1];
  endfunction

  // SSP frame

  class ssp_frame;
    logic [7:0]  ftype;
    logic [23:0] dst;
    logic [23:0] src;
    logic [15:0] tag;
    logic [15:0] tptt;
    logic [31:0] offset;
    logic [31:0] payload[$];

    function word_q_t content();
      word_q_t words;
      words.push_back({ftype, dst});
      words.push_back({8'h00, src});
      words.push_back(32'h0);
      words.push_back(32'h0);
      words.push_back({tag, tptt});
      words.push_back(offset);
      foreach (payload[i])
        words.push_back(payload[i]);
      return words;
    endfunction

    function dword_q_t encode();
      return wrap_frame(content(), P_SOF, P_EOF);
    endfunction

    // Fill from descrambled content without CRC; returns 0 if the header is malformed
    function bit parse(word_q_t words);
      if (words.size() < 6)
        return 0;
      ftype  = words[0][31:24];
      dst    = words[0][23:0];
      src    = words[1][23:0];
      tag    = words[4][31:16];
      tptt   = words[4][15:0];
      offset = words[5];
      payload.delete();
      for (int i = 6; i < words.size(); i++)
        payload.push_back(words[i]);
      return words[1][31:24] == 8'h00 && words[2] == 32'h0 && words[3] == 32'h0;
    endfunction

    function string describe();
      return $sformatf("type %02h tag %04h tptt %04h offset %0d payload %0d dwords",
                       ftype, tag, tptt, offset, payload.size());
    endfunction
  endclass

  function automatic ssp_frame make_frame(logic [7:0] ftype, logic [63:0] dst, logic [63:0] src,
                                          logic [15:0] tag, logic [15:0] tptt, logic [31:0] offset);
    ssp_frame f = new();
    f.ftype = ftype;
    f.dst = dst[23:0];
    f.src = src[23:0];
    f.tag = tag;
    f.tptt = tptt;
    f.offset = offset;
    return f;
  endfunction

  function automatic ssp_frame make_xfer_rdy(logic [63:0] target, logic [15:0] tag, logic [15:0] tptt,
                                             logic [31:0] offset, logic [31:0] length);
    ssp_frame f = make_frame(FT_XFER_RDY, INITIATOR_SAS, target, tag, tptt, 0);
    f.payload.push_back(offset);
    f.payload.push_back(length);
    return f;
  endfunction

  function automatic ssp_frame make_response(logic [63:0] target, logic [15:0] tag, logic [15:0] tptt,
                                             logic [7:0] scsi_status);
    ssp_frame f = make_frame(FT_RESPONSE, INITIATOR_SAS, target, tag, tptt, 0);
    f.payload.push_back({24'h0, scsi_status});
    return f;
  endfunction

  // OPEN address frame

  class open_frame;
    bit          from_initiator;
    logic [7:0]  rate;
    logic [63:0] dst;
    logic [63:0] src;
    logic [15:0] awt;
    logic [7:0]  pathway_blocked;

    function dword_q_t encode();
      word_q_t words;
      words.push_back({8'h81, from_initiator ? 8'h01 : 8'h00, 8'h00, rate});
      words.push_back(dst[63:32]);
      words.push_back(dst[31:0]);
      words.push_back(src[63:32]);
      words.push_back(src[31:0]);
      words.push_back({awt, pathway_blocked, 8'h00});
      return wrap_frame(words, P_SOAF, P_EOAF);
    endfunction

    // Fill from six descrambled content words; returns 0 if malformed
    function bit parse(word_q_t words);
      if (words.size() != 6)
        return 0;
      from_initiator  = words[0][16];
      rate            = words[0][7:0];
      dst             = {words[1], words[2]};
      src             = {words[3], words[4]};
      awt             = words[5][31:16];
      pathway_blocked = words[5][15:8];
      return words[0][31:24] == 8'h81 && words[0][23:17] == 0 && words[0][15:8] == 8'h00 &&
             words[5][7:0] == 8'h00 && (rate == 8'h18 || rate == 8'h0C);
    endfunction
  endclass

  // Host memory contents, a fixed function of the byte address
  function automatic logic [31:0] host_dword(logic [47:0] addr);
    logic [31:0] x = addr[33:2] ^ {addr[47:34], 18'h0} ^ 32'h2545F491;
    x = x * 32'h9E3779B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA77;
    x = x ^ (x >> 13);
    return x;
  endfunction

  // Write command and completion

  class completion;
    logic [15:0] fw_tag;
    logic [7:0]  context_id;
    logic [3:0]  status;
    logic [3:0]  leg_status[2];
    logic [7:0]  scsi_status[2];
    logic [11:0] elapsed;

    function void unpack(logic [63:0] d);
      fw_tag         = d[15:0];
      context_id     = d[23:16];
      status         = d[27:24];
      leg_status[0]  = d[31:28];
      leg_status[1]  = d[35:32];
      scsi_status[0] = d[43:36];
      scsi_status[1] = d[51:44];
      elapsed        = d[63:52];
    endfunction
  endclass

  class write_cmd;
    logic [47:0]  addr;
    logic [23:0]  count;
    logic [3:0]   target_a;
    logic [3:0]   target_b;
    logic [15:0]  fw_tag;
    logic [31:0]  lba;

    // expected outcome: allowed leg statuses as bit masks and the SCSI status of a RESPONSE
    logic [15:0]  allowed[2];
    logic [7:0]   scsi[2];

    function logic [127:0] pack();
      return {lba, fw_tag, target_b, target_a, count, addr};
    endfunction

    // Data that a target must receive at this offset of the write
    function logic [31:0] data_at(int offset);
      return host_dword(addr + 48'(offset));
    endfunction

    // Compare a completion with the expectation; returns an empty string when it matches
    function string mismatch(completion c);
      int leg_worse;
      if (c.fw_tag != fw_tag)
        return "firmware tag";
      for (int leg = 0; leg < 2; leg++) begin
        if (!allowed[leg][c.leg_status[leg]])
          return $sformatf("leg %s status %0d, allowed mask %04h", leg ? "B" : "A",
                           c.leg_status[leg], allowed[leg]);
        if (c.leg_status[leg] <= ST_CHECK_CONDITION && c.scsi_status[leg] != scsi[leg])
          return $sformatf("leg %s SCSI status %02h, expected %02h", leg ? "B" : "A",
                           c.scsi_status[leg], scsi[leg]);
        if (c.leg_status[leg] > ST_CHECK_CONDITION && c.scsi_status[leg] != 0)
          return $sformatf("leg %s SCSI status %02h without a RESPONSE", leg ? "B" : "A",
                           c.scsi_status[leg]);
      end
      leg_worse = worse(c.leg_status[0], c.leg_status[1]);
      if (c.status != leg_worse)
        return $sformatf("status %0d is not the worse leg status %0d", c.status, leg_worse);
      return "";
    endfunction
  endclass


  function automatic int worse(int a, int b);
    return a > b ? a : b;
  endfunction

  // Leg status that a RESPONSE with this SCSI status gives
  function automatic int response_status(logic [7:0] scsi_status);
    return scsi_status == 0 ? ST_GOOD : ST_CHECK_CONDITION;
  endfunction

  function automatic int reject_status(logic [23:0] code);
    return reject_is_permanent(code) ? ST_REJECT_PERMANENT : ST_RETRIES_EXHAUSTED;
  endfunction

  // Length of the DATA frame at this offset of a burst that ends at burst_end
  function automatic int data_frame_bytes(int offset, int burst_end);
    int chunk_end = (offset / 1024 + 1) * 1024;
    return (burst_end < chunk_end ? burst_end : chunk_end) - offset;
  endfunction

  // Compare CRC and scrambler against the known answers; returns the number of mismatches
  function automatic int known_answer_check();
    word_q_t words;
    logic [15:0] s = SCRAMBLE_SEED;
    logic [31:0] keys[3];
    int errors = 0;
    words.push_back(32'h0);
    if (crc_send(words) != KAT_CRC_ZERO)
      errors++;
    words.delete();
    words.push_back(32'h12345678);
    words.push_back(32'h9ABCDEF0);
    if (crc_send(words) != KAT_CRC_PAIR)
      errors++;
    foreach (keys[i])
      keys[i] = scramble_key(s);
    if (keys[0] != KAT_KEY0 || keys[1] != KAT_KEY1 || keys[2] != KAT_KEY2)
      errors++;
    return errors;
  endfunction

endpackage
