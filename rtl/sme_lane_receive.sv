// Lane link receive
module sme_lane_receive
  import sme_pkg::*;
  import sme_link_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  flush,
  input  logic                  connected,

  // dwords from the elastic buffer, ALIGNs already deleted
  input  logic                  in_valid,
  input  logic [DWORD_BITS-1:0] in_dword,

  // received frames towards the core side
  output logic                  rxf_push,
  output logic [33:0]           rxf_word,
  input  logic                  rxf_ready,
  input  logic [5:0]            rxf_free,

  // answers and credit for link transmit
  output logic                  answer_valid,
  output logic                  answer_nak,
  input  logic                  answer_sent,
  output logic                  rrdy_valid,
  input  logic                  rrdy_sent,

  // events for connection control
  output logic                  rx_rrdy,
  output logic                  rx_ack,
  output logic                  rx_nak,
  output logic                  rx_aip,
  output logic                  rx_open_accept,
  output logic                  rx_open_reject,
  output logic                  rx_reject_permanent,
  output logic                  rx_reject_pathway_blocked,
  output logic                  rx_done,
  output logic                  rx_close,
  output logic                  rx_break,
  output logic                  rx_open,
  output logic [63:0]           rx_open_destination,
  output logic [63:0]           rx_open_source,
  output logic [15:0]           rx_open_wait_time,

  // counter events
  output logic                  frame_received,
  output logic                  invalid_dword,
  output logic                  crc_error
);

  localparam int BUFFER_WORDS = 8;
  localparam logic [5:0] CREDIT_SPACE = 6'd16;

  typedef enum logic [1:0] {
    OUTSIDE,
    IN_FRAME,
    IN_ADDRESS
  } frame_state_t;

  // input and classify stages
  logic                  dword_valid;
  logic [DWORD_BITS-1:0] dword;
  logic                  class_data;
  logic                  class_primitive;
  logic [23:0]           class_code;
  logic                  class_start;
  logic                  class_start_address;
  logic                  class_end_frame;
  logic                  class_end_address;
  logic                  class_break;
  logic [31:0]           class_word;
  logic                  primitive_lead;
  logic                  primitive_known;

  // frame stage
  frame_state_t state;
  logic [15:0]  descrambler;
  logic [4:0]   word_count;
  logic         write_half;
  logic         word_valid;
  logic [31:0]  word;
  logic         frame_end;
  logic         frame_end_address;
  logic [4:0]   frame_end_count;
  logic         frame_end_half;

  // check stage
  logic [31:0]  crc;
  logic [31:0]  crc_before;
  logic [31:0]  last_word;
  logic         check_valid;
  logic         check_address;
  logic         check_good;
  logic [4:0]   check_count;
  logic         check_half;

  logic [31:0]  buffer [2][BUFFER_WORDS];
  logic [7:0]   check_frame_type;
  logic         forward;
  logic         open_frame;

  // copy to the core side
  logic         copy_busy;
  logic         copy_half;
  logic [2:0]   copy_index;
  logic [2:0]   copy_last;
  logic [2:0]   check_last;

  // answers and credit
  logic         answer_push;
  logic         answer_full;
  logic         answer_queued;
  logic         rrdy_outstanding;
  logic         done_received;

  // register the dword
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dword_valid <= 1'b0;
      dword <= '0;
    end else begin
      dword_valid <= in_valid;
      dword <= in_dword;
    end
  end

  // classify it
  assign primitive_lead = (dword[35:32] == K_PRIM) && (dword[31:24] == PRIM_LEAD);
  assign primitive_known = ((dword[23:8] == 16'h0000) && (dword[7:0] != 8'h00) && (dword[7:0] <= P_BREAK[7:0]))
                        || ((dword[23:8] == 16'h0001) && ((dword[7:0] == P_REJ_RETRY[7:0])
                         || (dword[7:0] == P_REJ_PATHWAY_BLOCKED[7:0])
                         || (dword[7] && (dword[6:0] != 7'h00) && (dword[6:0] <= 7'h04))));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_data <= 1'b0;
      class_primitive <= 1'b0;
      class_code <= '0;
      class_word <= '0;
      class_start <= 1'b0;
      class_start_address <= 1'b0;
      class_end_frame <= 1'b0;
      class_end_address <= 1'b0;
      class_break <= 1'b0;
      invalid_dword <= 1'b0;
    end else begin
      class_data <= dword_valid && (dword[35:32] == K_DATA);
      class_primitive <= dword_valid && primitive_lead && primitive_known;
      class_code <= dword[23:0];
      class_word <= dword[31:0];
      class_start <= dword_valid && primitive_lead && ((dword[23:0] == P_SOF) || (dword[23:0] == P_SOAF));
      class_start_address <= (dword[23:0] == P_SOAF);
      class_end_frame <= dword_valid && primitive_lead && (dword[23:0] == P_EOF);
      class_end_address <= dword_valid && primitive_lead && (dword[23:0] == P_EOAF);
      class_break <= dword_valid && primitive_lead && (dword[23:0] == P_BREAK);
      invalid_dword <= dword_valid && !(dword[35:32] == K_DATA) && !(primitive_lead && primitive_known);
    end
  end

  // primitive events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_rrdy <= 1'b0;
      rx_ack <= 1'b0;
      rx_nak <= 1'b0;
      rx_aip <= 1'b0;
      rx_open_accept <= 1'b0;
      rx_open_reject <= 1'b0;
      rx_reject_permanent <= 1'b0;
      rx_reject_pathway_blocked <= 1'b0;
      rx_done <= 1'b0;
      rx_close <= 1'b0;
      rx_break <= 1'b0;
    end else begin
      rx_rrdy <= class_primitive && (class_code == P_RRDY);
      rx_ack <= class_primitive && (class_code == P_ACK);
      rx_nak <= class_primitive && (class_code == P_NAK);
      rx_aip <= class_primitive && (class_code == P_AIP);
      rx_open_accept <= class_primitive && (class_code == P_OPEN_ACCEPT);
      rx_open_reject <= class_primitive && (class_code[23:8] == 16'h0001);
      rx_reject_permanent <= class_code[7];
      rx_reject_pathway_blocked <= (class_code[7:0] == P_REJ_PATHWAY_BLOCKED[7:0]);
      rx_done <= class_primitive && (class_code == P_DONE);
      rx_close <= class_primitive && (class_code == P_CLOSE);
      rx_break <= class_primitive && (class_code == P_BREAK);
    end
  end

  // frame delimiters, descrambling and the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OUTSIDE;
      descrambler <= SCRAMBLE_SEED;
      word_count <= '0;
      write_half <= 1'b0;
      word_valid <= 1'b0;
      word <= '0;
      frame_end <= 1'b0;
      frame_end_address <= 1'b0;
      frame_end_count <= '0;
      frame_end_half <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      frame_end <= 1'b0;

      // A flush drops an SSP frame but keeps address frames, because an OPEN
      // that arrives while the core side is down must still be answered.
      if (flush && state == IN_FRAME) begin
        state <= OUTSIDE;
      end else if (class_start) begin
        state <= class_start_address ? IN_ADDRESS : IN_FRAME;
        descrambler <= SCRAMBLE_SEED;
        word_count <= '0;
        write_half <= !write_half;
      end else if ((class_end_frame && state == IN_FRAME) || (class_end_address && state == IN_ADDRESS)) begin
        state <= OUTSIDE;
        frame_end <= 1'b1;
        frame_end_address <= (state == IN_ADDRESS);
        frame_end_count <= word_count;
        frame_end_half <= write_half;
      end else if (class_break) begin
        state <= OUTSIDE;
      end else if (class_data && state != OUTSIDE) begin
        descrambler <= scramble_next(descrambler);
        word_valid <= 1'b1;
        word <= class_word ^ scramble_key(descrambler);
        if (word_count != 5'h1F) begin
          word_count <= word_count + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_count <= 5'(BUFFER_WORDS)) begin
      buffer[write_half][3'(word_count - 1'b1)] <= word;
    end
  end

  // running CRC, keeping the value before the last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= CRC_SEED;
      crc_before <= CRC_SEED;
      last_word <= '0;
      check_valid <= 1'b0;
      check_address <= 1'b0;
      check_good <= 1'b0;
      check_count <= '0;
      check_half <= 1'b0;
    end else begin
      check_valid <= frame_end;
      check_address <= frame_end_address;
      check_count <= frame_end_count;
      check_half <= frame_end_half;
      check_good <= (last_word == ~crc_before) && (frame_end_count >= 5'd2);
      if (class_start) begin
        crc <= CRC_SEED;
        crc_before <= CRC_SEED;
      end else if (word_valid) begin
        crc_before <= crc;
        crc <= crc_next(crc, word);
        last_word <= word;
      end
    end
  end

  // judge the frame
  assign check_frame_type = buffer[check_half][0][31:24];
  assign open_frame = check_valid && check_address && check_good && (check_count == 5'd7)
                   && (check_frame_type == FT_OPEN);
  assign forward = check_valid && !check_address && check_good && connected && !copy_busy && !flush
                && (check_count >= 5'd2)
                && ((check_frame_type == FT_XFER_RDY) || (check_frame_type == FT_RESPONSE));

  // A longer frame is cut to the words that the buffer holds.
  assign check_last = (check_count > 5'(BUFFER_WORDS + 1)) ? 3'(BUFFER_WORDS - 1) : 3'(check_count - 5'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_open <= 1'b0;
      rx_open_destination <= '0;
      rx_open_source <= '0;
      rx_open_wait_time <= '0;
      frame_received <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      rx_open <= open_frame;
      if (open_frame) begin
        rx_open_destination <= {buffer[check_half][1], buffer[check_half][2]};
        rx_open_source <= {buffer[check_half][3], buffer[check_half][4]};
        rx_open_wait_time <= buffer[check_half][5][31:16];
      end
      frame_received <= check_valid && !check_address;
      crc_error <= check_valid && !check_good;
    end
  end

  // copy a good frame out, header and payload without the CRC
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      copy_busy <= 1'b0;
      copy_half <= 1'b0;
      copy_index <= '0;
      copy_last <= '0;
    end else if (forward) begin
      copy_busy <= 1'b1;
      copy_half <= check_half;
      copy_index <= '0;
      copy_last <= check_last;
    end else if (copy_busy && rxf_ready) begin
      copy_index <= copy_index + 1'b1;
      if (copy_index == copy_last) begin
        copy_busy <= 1'b0;
      end
    end
  end

  assign rxf_push = copy_busy && rxf_ready;
  assign rxf_word = {copy_index == '0, copy_index == copy_last, buffer[copy_half][copy_index]};

  // ACK or NAK every frame of the connection, in order. A flush drops the
  // frames that these answers are for, so the answers go with them.
  assign answer_push = check_valid && !check_address && connected && !flush;

  sme_sync_fifo #(.WIDTH(1), .DEPTH(4)) u_answers (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (!connected || flush),
    .push        (answer_push),
    .push_data   (!check_good),
    .full        (answer_full),
    .pop         (answer_sent),
    .valid       (answer_queued),
    .pop_data    (answer_nak)
  );

  assign answer_valid = answer_queued && !flush;

  // One RRDY at a time, and only while the core-side FIFO can take this
  // frame and one still being copied. A DONE from the far side withdraws
  // an RRDY that has not gone out yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rrdy_outstanding <= 1'b0;
      rrdy_valid <= 1'b0;
      done_received <= 1'b0;
    end else begin
      if (!connected || (check_valid && !check_address)) begin
        rrdy_outstanding <= 1'b0;
      end else if (rrdy_sent) begin
        rrdy_outstanding <= 1'b1;
      end
      done_received <= connected && (done_received || rx_done);
      rrdy_valid <= connected && !rrdy_outstanding && !rrdy_sent && !answer_full && !flush
                 && (rxf_free >= CREDIT_SPACE) && !done_received && !rx_done
                 && !(class_primitive && class_code == P_DONE);
    end
  end

endmodule
