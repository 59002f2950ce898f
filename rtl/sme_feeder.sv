// Lane frame buffer and frame feeder
module sme_feeder
  import sme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [23:0] initiator_hash,

  // Fields of the next frame, then of the frame being sent. The dispatcher
  // holds them from send_start until send_end.
  input  logic        send_valid,
  input  logic        send_command,
  input  logic [7:0]  send_context,
  input  logic [23:0] send_offset,
  // lengths are whole dwords
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] send_length,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        send_half,
  input  logic [15:0] send_tag,
  input  logic [63:0] send_target_address,
  input  logic [31:0] send_block_address,
  input  logic [23:0] send_byte_count,
  output logic        send_start,
  output logic        send_end,

  // gearbox writes
  input  logic        gearbox_valid,
  output logic        gearbox_ready,
  input  logic [7:0]  gearbox_address,
  input  logic [63:0] gearbox_data,

  output logic        txf_valid,
  input  logic        txf_ready,
  output logic [31:0] txf_data,
  output logic        txf_sof,
  output logic        txf_eof
);

  logic              active;
  logic [3:0]        header_index;
  logic [8:0]        payload_left;
  logic [8:0]        payload_dwords;

  // payload prefetch
  logic [6:0]        read_pointer;
  logic [7:0]        reads_left;
  logic              read_issue;
  logic              read_valid;
  logic [63:0]       read_data;
  logic [63:0]       fifo_word;
  logic              fifo_full;
  logic              fifo_clk;
  logic              head_upper;

  logic              load;
  logic              word_available;
  logic [31:0]       word;
  logic              word_first;
  logic              word_last;
  logic              payload_pop;
  logic              pop;
  logic              frame_command;
  logic              frame_loaded;

  assign load = !txf_valid || txf_ready;
  assign payload_dwords = send_command ? 9'd2 : 9'(send_length[10:2]);

  // Report the end of a frame from a register, in the cycle after its last
  // word is taken, and start the next frame once that word has left. The
  // dispatcher's frame fields follow send_end, so txf_ready, which comes
  // from the boundary slice, then reaches no register through them.
  assign send_start = !active && send_valid && !(txf_valid && txf_eof);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_end <= 1'b0;
    end else begin
      send_end <= txf_valid && txf_ready && txf_eof;
    end
  end

  // next word of the frame
  always_comb begin
    word_first = header_index == 4'd0;
    word_last = 1'b0;
    word_available = active;
    payload_pop = 1'b0;
    case (header_index)
      4'd0: word = {23'h0, frame_command, send_context};
      4'd1: word = send_target_address[63:32];
      4'd2: word = send_target_address[31:0];
      4'd3: word = {frame_command ? FT_COMMAND : FT_DATA, send_target_address[23:0]};
      4'd4: word = {8'h00, initiator_hash};
      4'd5: word = 32'h0;
      4'd6: word = 32'h0;
      4'd7: word = {8'h00, send_context, frame_command ? 16'hFFFF : send_tag};
      4'd8: word = frame_command ? 32'h0 : {8'h00, send_offset};
      default: begin
        word_last = payload_left == 9'd1;
        if (frame_command) begin
          word = payload_left[0] ? {8'h00, send_byte_count} : send_block_address;
        end else begin
          word = head_upper ? fifo_word[63:32] : fifo_word[31:0];
          word_available = active && fifo_full;
          payload_pop = head_upper || word_last;
        end
      end
    endcase
  end

  assign pop = load && word_available && payload_pop;

  // frame sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      txf_valid <= 1'b0;
    end else begin
      if (send_start) begin
        active <= 1'b1;
      end else if (load && word_available && word_last) begin
        active <= 1'b0;
      end
      if (load) begin
        txf_valid <= word_available;
      end
    end
  end

  // The outgoing word loads on its own gated clock and holds the
  // complement. Every scan flop of the kit has only a QN output and
  // synthesis keeps each register's polarity, so the hop into the boundary
  // slice then needs no inverters.
  logic        word_clk;
  logic [31:0] txf_data_n;

  assign txf_data = ~txf_data_n;

  sme_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    txf_data_n <= ~word;
    txf_sof <= word_first;
    txf_eof <= word_last;
  end

  // Hold the frame's kind from its start, and count the payload down, so
  // the payload steps and the frame buffer reads depend on no dispatcher
  // field.
  always_ff @(posedge clk) begin
    if (send_start) begin
      frame_command <= send_command;
    end
  end

  always_ff @(posedge clk) begin
    if (send_start) begin
      header_index <= '0;
      payload_left <= payload_dwords;
      head_upper <= send_offset[2];
    end else if (load && word_available) begin
      if (header_index != 4'd9) begin
        header_index <= header_index + 4'd1;
      end else begin
        payload_left <= payload_left - 9'd1;
      end
      if (payload_pop) begin
        head_upper <= 1'b0;
      end else if (header_index == 4'd9 && !frame_command) begin
        head_upper <= 1'b1;
      end
    end
  end

  // Payload reads take the frame buffer port first, and the gearbox
  // writes in the other cycles. A read is issued as the held word is popped,
  // so one word of 64 bits keeps up with the lane.
  assign read_issue = active && !frame_command && reads_left != '0 && !read_valid && (!fifo_full || pop);
  assign gearbox_ready = !read_issue;

  sram_256x64 u_buffer (
    .clk   (clk),
    .ce    (read_issue || gearbox_valid),
    .we    (!read_issue),
    .addr  (read_issue ? {send_half, read_pointer} : gearbox_address),
    .wdata (gearbox_data),
    .rdata (read_data)
  );

  // Count the 64-bit reads that cover the payload in the cycle after the
  // start, from the held length and the first dword's place in its word, so
  // that the count takes no dispatcher field. No read is due that early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_loaded <= 1'b0;
    end else begin
      frame_loaded <= send_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= '0;
      read_valid <= 1'b0;
      fifo_full <= 1'b0;
    end else begin
      if (frame_loaded) begin
        reads_left <= frame_command ? 8'd0 : 8'((10'(payload_left) + 10'(head_upper) + 10'd1) >> 1);
      end else if (read_issue) begin
        reads_left <= reads_left - 8'd1;
      end
      read_valid <= read_issue;
      if (read_valid) begin
        fifo_full <= 1'b1;
      end else if (pop) begin
        fifo_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_start) begin
      read_pointer <= send_offset[9:3];
    end else if (read_issue) begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  // The read register beside the frame buffer loads only with read data.
  sme_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    fifo_word <= read_data;
  end

endmodule
