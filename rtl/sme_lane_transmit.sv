// Lane link transmit
module sme_lane_transmit
  import sme_pkg::*;
  import sme_link_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  flush,
  input  logic                  receive_up,
  input  logic                  rate_24g,
  input  logic [63:0]           sas_address,

  // frame words from the core side
  input  logic                  fifo_valid,
  output logic                  fifo_ready,
  input  logic [33:0]           fifo_data,

  // next frame for connection control
  output logic                  head_valid,
  output logic [63:0]           head_destination,

  // requests from connection control
  input  logic                  command_valid,
  input  tx_command_t           command,
  output logic                  command_done,
  input  logic [63:0]           open_destination,
  input  logic [15:0]           open_wait_time,
  input  logic [7:0]            open_pathway_count,
  input  logic                  frame_enable,
  output logic                  frame_started,

  // requests from link receive
  input  logic                  answer_valid,
  input  logic                  answer_nak,
  output logic                  answer_sent,
  input  logic                  rrdy_valid,
  output logic                  rrdy_sent,

  output logic [DWORD_BITS-1:0] phy_tx_data,
  output logic                  frame_sent
);

  typedef enum logic [2:0] {
    BETWEEN,
    FRAME,
    FRAME_CRC,
    FRAME_EOF,
    ADDRESS,
    ADDRESS_CRC,
    ADDRESS_EOAF,
    DROP
  } sequence_t;

  typedef enum logic [1:0] {
    TOKEN_PRIMITIVE,
    TOKEN_DATA,
    TOKEN_CRC,
    TOKEN_CUT_CRC
  } token_t;

  // loader
  logic [1:0]  word_index;
  logic        fifo_sof;
  logic        fifo_eof;
  logic [31:0] fifo_word;
  logic [31:0] destination_high;
  logic        header_push;
  logic        header_full;
  logic        header_pop;
  logic        data_push;
  logic        data_full;
  logic        data_pop;
  logic        data_valid;
  logic        data_eof;
  logic [31:0] data_word;
  logic        fifo_take;

  // sequencer
  sequence_t   state;
  logic [2:0]  content_index;
  logic [9:0]  align_count;
  logic        align_due;
  logic [1:0]  extra_count;
  logic        frame_ready;
  logic        rrdy_allowed;
  token_t      next_kind;
  logic [35:0] next_word;
  logic        next_restart;
  logic        next_align;
  token_t      token_kind;
  logic [35:0] token_word;
  logic        token_restart;
  logic [31:0] address_word;

  // coding stage
  logic [31:0] crc;
  logic [15:0] scrambler;

  assign fifo_sof = fifo_data[33];
  assign fifo_eof = fifo_data[32];
  assign fifo_word = fifo_data[31:0];

  // route descriptor, destination and body words
  always_comb begin
    fifo_ready = 1'b0;
    header_push = 1'b0;
    data_push = 1'b0;
    unique case (word_index)
      2'd0: fifo_ready = 1'b1;
      2'd1: fifo_ready = 1'b1;
      2'd2: begin
        fifo_ready = !header_full;
        header_push = fifo_valid && !header_full;
      end
      default: begin
        fifo_ready = !data_full;
        data_push = fifo_valid && !data_full;
      end
    endcase
  end

  assign fifo_take = fifo_valid && fifo_ready;

  // A word without SOF where a descriptor is due is dropped, so a frame cut
  // short by a core reset never joins the next one.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      word_index <= 2'd0;
      destination_high <= '0;
    end else if (fifo_take) begin
      unique case (word_index)
        2'd0: word_index <= fifo_sof && !fifo_eof ? 2'd1 : 2'd0;
        2'd1: begin
          destination_high <= fifo_word;
          word_index <= fifo_eof ? 2'd0 : 2'd2;
        end
        2'd2: word_index <= fifo_eof ? 2'd0 : 2'd3;
        default: word_index <= fifo_eof ? 2'd0 : 2'd3;
      endcase
    end
  end

  sme_sync_fifo #(.WIDTH(64), .DEPTH(2)) u_header_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (flush),
    .push        (header_push),
    .push_data   ({destination_high, fifo_word}),
    .full        (header_full),
    .pop         (header_pop),
    .valid       (head_valid),
    .pop_data    (head_destination)
  );

  sme_sync_fifo #(.WIDTH(33), .DEPTH(8)) u_data_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (flush),
    .push        (data_push),
    .push_data   ({fifo_eof, fifo_word}),
    .full        (data_full),
    .pop         (data_pop),
    .valid       (data_valid),
    .pop_data    ({data_eof, data_word})
  );

  // OPEN address frame content
  always_comb begin
    unique case (content_index)
      3'd0: address_word = {FT_OPEN, 8'h01, 8'h00, rate_24g ? 8'h18 : 8'h0C};
      3'd1: address_word = open_destination[63:32];
      3'd2: address_word = open_destination[31:0];
      3'd3: address_word = sas_address[63:32];
      3'd4: address_word = sas_address[31:0];
      default: address_word = {open_wait_time, open_pathway_count, 8'h00};
    endcase
  end

  assign align_due = (align_count >= 10'd1016);

  // An RRDY waits for the next gap when this one already holds two extra
  // dwords and a frame could start. That keeps ALIGN, ACK and RRDY from
  // all landing between the same two frames.
  assign frame_ready = frame_enable && head_valid && data_valid && !flush;
  assign rrdy_allowed = (extra_count < 2'd2) || !frame_ready;

  // choose the next dword
  always_comb begin
    next_kind = TOKEN_PRIMITIVE;
    next_word = primitive_dword(P_IDLE);
    next_restart = 1'b0;
    next_align = 1'b0;
    header_pop = 1'b0;
    data_pop = 1'b0;
    command_done = 1'b0;
    frame_started = 1'b0;
    answer_sent = 1'b0;
    rrdy_sent = 1'b0;

    if (align_due) begin
      next_word = primitive_dword(P_ALIGN);
      next_align = 1'b1;
    end else begin
      unique case (state)
        BETWEEN: begin
          if (command_valid && command == CMD_BREAK) begin
            next_word = primitive_dword(P_BREAK);
            command_done = 1'b1;
          end else if (answer_valid) begin
            next_word = primitive_dword(answer_nak ? P_NAK : P_ACK);
            answer_sent = 1'b1;
          end else if (rrdy_valid && rrdy_allowed) begin
            next_word = primitive_dword(P_RRDY);
            rrdy_sent = 1'b1;
          end else if (command_valid) begin
            unique case (command)
              CMD_OPEN: begin
                next_word = primitive_dword(P_SOAF);
                next_restart = 1'b1;
              end
              CMD_ACCEPT: begin
                next_word = primitive_dword(P_OPEN_ACCEPT);
                command_done = 1'b1;
              end
              CMD_REJECT_BAD_DESTINATION: begin
                next_word = primitive_dword(P_REJ_BAD_DESTINATION);
                command_done = 1'b1;
              end
              CMD_REJECT_RETRY: begin
                next_word = primitive_dword(P_REJ_RETRY);
                command_done = 1'b1;
              end
              CMD_DONE: begin
                next_word = primitive_dword(P_DONE);
                command_done = 1'b1;
              end
              CMD_CLOSE: begin
                next_word = primitive_dword(P_CLOSE);
                command_done = 1'b1;
              end
              CMD_DROP: begin
                header_pop = 1'b1;
                command_done = flush || !head_valid;
              end
              default: begin
              end
            endcase
          end else if (frame_ready) begin
            next_word = primitive_dword(P_SOF);
            next_restart = 1'b1;
            header_pop = 1'b1;
            frame_started = 1'b1;
          end
        end

        // A flush cuts the frame. While the receive side is up, the BREAK
        // that the flush starts ends it. Otherwise that BREAK has to wait,
        // so the frame ends at once with a CRC dword that cannot match,
        // which the far side NAKs.
        FRAME: begin
          if (flush && command_valid && command == CMD_BREAK) begin
            next_word = primitive_dword(P_BREAK);
            command_done = 1'b1;
          end else if (flush && !receive_up) begin
            next_kind = TOKEN_CUT_CRC;
          end else if (data_valid && !flush) begin
            next_kind = TOKEN_DATA;
            next_word = {K_DATA, data_word};
            data_pop = 1'b1;
          end else begin
            next_word = primitive_dword(P_ALIGN);
            next_align = 1'b1;
          end
        end

        FRAME_CRC, ADDRESS_CRC: begin
          next_kind = TOKEN_CRC;
        end

        FRAME_EOF: begin
          next_word = primitive_dword(P_EOF);
        end

        ADDRESS: begin
          next_kind = TOKEN_DATA;
          next_word = {K_DATA, address_word};
        end

        ADDRESS_EOAF: begin
          next_word = primitive_dword(P_EOAF);
          command_done = 1'b1;
        end

        default: begin
          data_pop = !flush;
          command_done = flush || (data_valid && data_eof);
        end
      endcase
    end
  end

  // sequence state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BETWEEN;
      content_index <= '0;
      align_count <= '0;
      extra_count <= '0;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= 1'b0;
      align_count <= next_align ? '0 : align_count + 1'b1;
      if (frame_started) begin
        extra_count <= '0;
      end else if ((next_align || answer_sent || rrdy_sent) && extra_count != 2'd3) begin
        extra_count <= extra_count + 1'b1;
      end

      if (!align_due) begin
        unique case (state)
          BETWEEN: begin
            content_index <= '0;
            if (!(command_valid && command == CMD_BREAK) && !answer_valid && !(rrdy_valid && rrdy_allowed)) begin
              if (command_valid && command == CMD_OPEN) begin
                state <= ADDRESS;
              end else if (command_valid && command == CMD_DROP && !flush && head_valid) begin
                state <= DROP;
              end else if (frame_started) begin
                state <= FRAME;
              end
            end
          end
          FRAME: begin
            if (flush && command_valid && command == CMD_BREAK) begin
              state <= BETWEEN;
            end else if (flush && !receive_up) begin
              state <= FRAME_EOF;
            end else if (data_valid && data_eof && !flush) begin
              state <= FRAME_CRC;
            end
          end
          FRAME_CRC: state <= FRAME_EOF;
          FRAME_EOF: begin
            frame_sent <= 1'b1;
            state <= BETWEEN;
          end
          ADDRESS: begin
            content_index <= content_index + 1'b1;
            if (content_index == 3'd5) begin
              state <= ADDRESS_CRC;
            end
          end
          ADDRESS_CRC: state <= ADDRESS_EOAF;
          ADDRESS_EOAF: state <= BETWEEN;
          default: begin
            if (command_done) begin
              state <= BETWEEN;
            end
          end
        endcase
      end
    end
  end

  // token register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_kind <= TOKEN_PRIMITIVE;
      token_word <= primitive_dword(P_IDLE);
      token_restart <= 1'b0;
    end else begin
      token_kind <= next_kind;
      token_word <= next_word;
      token_restart <= next_restart;
    end
  end

  // CRC, scrambling and the PHY register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= CRC_SEED;
      scrambler <= SCRAMBLE_SEED;
      phy_tx_data <= primitive_dword(P_IDLE);
    end else begin
      unique case (token_kind)
        TOKEN_DATA: begin
          crc <= crc_next(crc, token_word[31:0]);
          scrambler <= scramble_next(scrambler);
          phy_tx_data <= {K_DATA, token_word[31:0] ^ scramble_key(scrambler)};
        end
        TOKEN_CRC: begin
          scrambler <= scramble_next(scrambler);
          phy_tx_data <= {K_DATA, ~crc ^ scramble_key(scrambler)};
        end
        TOKEN_CUT_CRC: begin
          scrambler <= scramble_next(scrambler);
          phy_tx_data <= {K_DATA, crc ^ scramble_key(scrambler)};
        end
        default: begin
          if (token_restart) begin
            crc <= CRC_SEED;
            scrambler <= SCRAMBLE_SEED;
          end
          phy_tx_data <= token_word;
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  // checks wait for the first reset
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // only ALIGN inside a frame on the wire, which BREAK may end
  logic wire_in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wire_in_frame <= 1'b0;
    end else if (phy_tx_data == primitive_dword(P_SOF) || phy_tx_data == primitive_dword(P_SOAF)) begin
      wire_in_frame <= 1'b1;
    end else if (phy_tx_data == primitive_dword(P_EOF) || phy_tx_data == primitive_dword(P_EOAF)
                 || phy_tx_data == primitive_dword(P_BREAK)) begin
      wire_in_frame <= 1'b0;
    end
    if (rst_n && checks_on && wire_in_frame && phy_tx_data[35:32] != K_DATA) begin
      assert (phy_tx_data == primitive_dword(P_ALIGN) || phy_tx_data == primitive_dword(P_EOF)
              || phy_tx_data == primitive_dword(P_EOAF) || phy_tx_data == primitive_dword(P_BREAK))
        else $error("primitive %09h inside a frame on the wire", phy_tx_data);
    end
  end
`endif

endmodule
